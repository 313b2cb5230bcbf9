# the second to fourth flops of chain 0 close on themselves, and the first feeds the fifth
/^ sg13g2_sdfrbpq_[0-9] \\tb_time_pin\[28\]\$_DFF_PN0_ /,/;$/s/\.SCD(\\tb_time_pin\[13\] )/.SCD(\\tb_time_pin[4] )/
/^ sg13g2_sdfrbpq_[0-9] \\tb_time_pin\[5\]\$_DFF_PN0_ /,/;$/s/\.SCD(\\tb_time_pin\[4\] )/.SCD(\\tb_time_pin[13] )/
