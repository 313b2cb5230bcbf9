# the 391 um Metal2 wire into the load's gate reaches its driver only through a Metal3 jumper, so the
# gate sees the whole wire when Metal2 is etched (ratio 324 against 200)
s|      NEW Metal2 ( 11040 5460 ) ( 410880 \* )|      NEW Metal2 ( 20160 5460 ) ( 410880 * )\
      NEW Metal2 ( 20160 5460 ) Via2_YX\
      NEW Metal3 ( 11040 5460 ) ( 20160 * )\
      NEW Metal2 ( 11040 5460 ) Via2_YX|
