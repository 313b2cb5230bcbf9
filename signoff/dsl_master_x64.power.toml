# the derivative's power check: the workload and the feed points of its TopMetal2 straps
[power]
workload = "test=workload,seed=1"
