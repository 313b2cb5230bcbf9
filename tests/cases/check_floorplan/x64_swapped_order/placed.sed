# the strobe and the request's valid swap places
/^    - sync_strobe /s/( 215040 /( 222720 /
/^    - cl_req_valid /s/( 222720 /( 215040 /
