# the 2:1 top's power check: the workload and the feed points of its TopMetal2 straps
[power]
workload = "test=workload,seed=1"
# the top is fed at both ends of each TopMetal2 strap, 1.2 um inside the core's west and east edges
# (x 28.8 and 3046.56 um), where the chip's own TopMetal2 straps join it
sources.VDD = [
  ["TopMetal2", 30.0, 58.96], ["TopMetal2", 3045.36, 58.96],
  ["TopMetal2", 30.0, 134.56], ["TopMetal2", 3045.36, 134.56],
  ["TopMetal2", 30.0, 210.16], ["TopMetal2", 3045.36, 210.16],
  ["TopMetal2", 30.0, 285.76], ["TopMetal2", 3045.36, 285.76],
  ["TopMetal2", 30.0, 361.36], ["TopMetal2", 3045.36, 361.36],
  ["TopMetal2", 30.0, 436.96], ["TopMetal2", 3045.36, 436.96],
  ["TopMetal2", 30.0, 512.56], ["TopMetal2", 3045.36, 512.56],
  ["TopMetal2", 30.0, 588.16], ["TopMetal2", 3045.36, 588.16],
  ["TopMetal2", 30.0, 663.76], ["TopMetal2", 3045.36, 663.76],
  ["TopMetal2", 30.0, 739.36], ["TopMetal2", 3045.36, 739.36],
  ["TopMetal2", 30.0, 814.96], ["TopMetal2", 3045.36, 814.96],
  ["TopMetal2", 30.0, 890.56], ["TopMetal2", 3045.36, 890.56],
  ["TopMetal2", 30.0, 966.16], ["TopMetal2", 3045.36, 966.16],
  ["TopMetal2", 30.0, 1041.76], ["TopMetal2", 3045.36, 1041.76],
  ["TopMetal2", 30.0, 1117.36], ["TopMetal2", 3045.36, 1117.36],
  ["TopMetal2", 30.0, 1192.96], ["TopMetal2", 3045.36, 1192.96],
  ["TopMetal2", 30.0, 1268.56], ["TopMetal2", 3045.36, 1268.56],
  ["TopMetal2", 30.0, 1344.16], ["TopMetal2", 3045.36, 1344.16],
  ["TopMetal2", 30.0, 1419.76], ["TopMetal2", 3045.36, 1419.76],
  ["TopMetal2", 30.0, 1495.36], ["TopMetal2", 3045.36, 1495.36]
]
sources.VSS = [
  ["TopMetal2", 30.0, 21.16], ["TopMetal2", 3045.36, 21.16],
  ["TopMetal2", 30.0, 96.76], ["TopMetal2", 3045.36, 96.76],
  ["TopMetal2", 30.0, 172.36], ["TopMetal2", 3045.36, 172.36],
  ["TopMetal2", 30.0, 247.96], ["TopMetal2", 3045.36, 247.96],
  ["TopMetal2", 30.0, 323.56], ["TopMetal2", 3045.36, 323.56],
  ["TopMetal2", 30.0, 399.16], ["TopMetal2", 3045.36, 399.16],
  ["TopMetal2", 30.0, 474.76], ["TopMetal2", 3045.36, 474.76],
  ["TopMetal2", 30.0, 550.36], ["TopMetal2", 3045.36, 550.36],
  ["TopMetal2", 30.0, 625.96], ["TopMetal2", 3045.36, 625.96],
  ["TopMetal2", 30.0, 701.56], ["TopMetal2", 3045.36, 701.56],
  ["TopMetal2", 30.0, 777.16], ["TopMetal2", 3045.36, 777.16],
  ["TopMetal2", 30.0, 852.76], ["TopMetal2", 3045.36, 852.76],
  ["TopMetal2", 30.0, 928.36], ["TopMetal2", 3045.36, 928.36],
  ["TopMetal2", 30.0, 1003.96], ["TopMetal2", 3045.36, 1003.96],
  ["TopMetal2", 30.0, 1079.56], ["TopMetal2", 3045.36, 1079.56],
  ["TopMetal2", 30.0, 1155.16], ["TopMetal2", 3045.36, 1155.16],
  ["TopMetal2", 30.0, 1230.76], ["TopMetal2", 3045.36, 1230.76],
  ["TopMetal2", 30.0, 1306.36], ["TopMetal2", 3045.36, 1306.36],
  ["TopMetal2", 30.0, 1381.96], ["TopMetal2", 3045.36, 1381.96],
  ["TopMetal2", 30.0, 1457.56], ["TopMetal2", 3045.36, 1457.56],
  ["TopMetal2", 30.0, 1533.16], ["TopMetal2", 3045.36, 1533.16]
]
