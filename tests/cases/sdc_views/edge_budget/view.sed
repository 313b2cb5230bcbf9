# wr_ready counts its budget from the clock edge, as the constraints read without the mean arrival would
s/^set_input_delay [0-9.]* \(.* -max .*{wr_ready}\]\)$/set_input_delay 3.9996 \1/
