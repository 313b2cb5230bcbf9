# the derivative's power check: the workload and the feed points of its TopMetal2 straps
[power]
workload = "test=workload,seed=1"
# the derivative is fed at both ends of each TopMetal2 strap, 1.2 um inside the core's west and east
# edges (x 28.8 and 2148.96 um), where the chip's own TopMetal2 straps join it
sources.VDD = [
  ["TopMetal2", 30.0, 58.96], ["TopMetal2", 2147.76, 58.96],
  ["TopMetal2", 30.0, 134.56], ["TopMetal2", 2147.76, 134.56],
  ["TopMetal2", 30.0, 210.16], ["TopMetal2", 2147.76, 210.16],
  ["TopMetal2", 30.0, 285.76], ["TopMetal2", 2147.76, 285.76],
  ["TopMetal2", 30.0, 361.36], ["TopMetal2", 2147.76, 361.36],
  ["TopMetal2", 30.0, 436.96], ["TopMetal2", 2147.76, 436.96],
  ["TopMetal2", 30.0, 512.56], ["TopMetal2", 2147.76, 512.56],
  ["TopMetal2", 30.0, 588.16], ["TopMetal2", 2147.76, 588.16],
  ["TopMetal2", 30.0, 663.76], ["TopMetal2", 2147.76, 663.76],
  ["TopMetal2", 30.0, 739.36], ["TopMetal2", 2147.76, 739.36],
  ["TopMetal2", 30.0, 814.96], ["TopMetal2", 2147.76, 814.96],
  ["TopMetal2", 30.0, 890.56], ["TopMetal2", 2147.76, 890.56],
  ["TopMetal2", 30.0, 966.16], ["TopMetal2", 2147.76, 966.16],
  ["TopMetal2", 30.0, 1041.76], ["TopMetal2", 2147.76, 1041.76],
  ["TopMetal2", 30.0, 1117.36], ["TopMetal2", 2147.76, 1117.36],
  ["TopMetal2", 30.0, 1192.96], ["TopMetal2", 2147.76, 1192.96],
  ["TopMetal2", 30.0, 1268.56], ["TopMetal2", 2147.76, 1268.56],
  ["TopMetal2", 30.0, 1344.16], ["TopMetal2", 2147.76, 1344.16],
  ["TopMetal2", 30.0, 1419.76], ["TopMetal2", 2147.76, 1419.76],
  ["TopMetal2", 30.0, 1495.36], ["TopMetal2", 2147.76, 1495.36],
  ["TopMetal2", 30.0, 1570.96], ["TopMetal2", 2147.76, 1570.96],
  ["TopMetal2", 30.0, 1646.56], ["TopMetal2", 2147.76, 1646.56],
  ["TopMetal2", 30.0, 1722.16], ["TopMetal2", 2147.76, 1722.16],
  ["TopMetal2", 30.0, 1797.76], ["TopMetal2", 2147.76, 1797.76]
]
sources.VSS = [
  ["TopMetal2", 30.0, 21.16], ["TopMetal2", 2147.76, 21.16],
  ["TopMetal2", 30.0, 96.76], ["TopMetal2", 2147.76, 96.76],
  ["TopMetal2", 30.0, 172.36], ["TopMetal2", 2147.76, 172.36],
  ["TopMetal2", 30.0, 247.96], ["TopMetal2", 2147.76, 247.96],
  ["TopMetal2", 30.0, 323.56], ["TopMetal2", 2147.76, 323.56],
  ["TopMetal2", 30.0, 399.16], ["TopMetal2", 2147.76, 399.16],
  ["TopMetal2", 30.0, 474.76], ["TopMetal2", 2147.76, 474.76],
  ["TopMetal2", 30.0, 550.36], ["TopMetal2", 2147.76, 550.36],
  ["TopMetal2", 30.0, 625.96], ["TopMetal2", 2147.76, 625.96],
  ["TopMetal2", 30.0, 701.56], ["TopMetal2", 2147.76, 701.56],
  ["TopMetal2", 30.0, 777.16], ["TopMetal2", 2147.76, 777.16],
  ["TopMetal2", 30.0, 852.76], ["TopMetal2", 2147.76, 852.76],
  ["TopMetal2", 30.0, 928.36], ["TopMetal2", 2147.76, 928.36],
  ["TopMetal2", 30.0, 1003.96], ["TopMetal2", 2147.76, 1003.96],
  ["TopMetal2", 30.0, 1079.56], ["TopMetal2", 2147.76, 1079.56],
  ["TopMetal2", 30.0, 1155.16], ["TopMetal2", 2147.76, 1155.16],
  ["TopMetal2", 30.0, 1230.76], ["TopMetal2", 2147.76, 1230.76],
  ["TopMetal2", 30.0, 1306.36], ["TopMetal2", 2147.76, 1306.36],
  ["TopMetal2", 30.0, 1381.96], ["TopMetal2", 2147.76, 1381.96],
  ["TopMetal2", 30.0, 1457.56], ["TopMetal2", 2147.76, 1457.56],
  ["TopMetal2", 30.0, 1533.16], ["TopMetal2", 2147.76, 1533.16],
  ["TopMetal2", 30.0, 1608.76], ["TopMetal2", 2147.76, 1608.76],
  ["TopMetal2", 30.0, 1684.36], ["TopMetal2", 2147.76, 1684.36],
  ["TopMetal2", 30.0, 1759.96], ["TopMetal2", 2147.76, 1759.96]
]
