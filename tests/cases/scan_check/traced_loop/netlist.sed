# the second to fourth flops of chain 0 close on themselves, and the first feeds the fifth
/^ sg13g2_sdfrbpq_[0-9] \\g_channel\[0\]\.u_channel\.u_estimator\.velocity\[6\]\$_DFF_PN0_ /,/;$/s/\.SCD(\\g_channel\[0\]\.u_channel\.u_estimator\.velocity\[4\] )/.SCD(\\g_channel[0].u_channel.u_estimator.velocity[1] )/
/^ sg13g2_sdfrbpq_[0-9] \\tb_time_pin\[1\]\$_DFF_PN0_ /,/;$/s/\.SCD(\\g_channel\[0\]\.u_channel\.u_estimator\.velocity\[1\] )/.SCD(\\g_channel[0].u_channel.u_estimator.velocity[4] )/
