# the driver enable leaves reset unknown
s/enc_tx_en <= 1'b0;/enc_tx_en <= 1'bx;/
