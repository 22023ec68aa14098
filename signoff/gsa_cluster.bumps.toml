# written by flow/gsa_cluster/bumps.tcl from the top's power grid, not by hand

[power.sources]
VDD = [
  ["M9", 38.160, 34.000],
  ["M9", 38.160, 40.000],
  ["M9", 38.160, 46.000],
  ["M9", 28.160, 34.000],
  ["M9", 28.160, 40.000],
  ["M9", 28.160, 46.000],
  ["M9", 38.160, 84.000],
  ["M9", 38.160, 90.000],
  ["M9", 38.160, 96.000],
  ["M9", 28.160, 84.000],
  ["M9", 28.160, 90.000],
  ["M9", 28.160, 96.000],
  ["M9", 38.160, 134.000],
  ["M9", 38.160, 140.000],
  ["M9", 38.160, 146.000],
  ["M9", 28.160, 134.000],
  ["M9", 28.160, 140.000],
  ["M9", 28.160, 146.000],
  ["M9", 88.160, 34.000],
  ["M9", 88.160, 40.000],
  ["M9", 88.160, 46.000],
  ["M9", 78.160, 34.000],
  ["M9", 78.160, 40.000],
  ["M9", 78.160, 46.000],
  ["M9", 88.160, 84.000],
  ["M9", 88.160, 90.000],
  ["M9", 88.160, 96.000],
  ["M9", 78.160, 84.000],
  ["M9", 78.160, 90.000],
  ["M9", 78.160, 96.000],
  ["M9", 88.160, 134.000],
  ["M9", 88.160, 140.000],
  ["M9", 88.160, 146.000],
  ["M9", 78.160, 134.000],
  ["M9", 78.160, 140.000],
  ["M9", 78.160, 146.000],
  ["M9", 138.160, 34.000],
  ["M9", 138.160, 40.000],
  ["M9", 138.160, 46.000],
  ["M9", 128.160, 34.000],
  ["M9", 128.160, 40.000],
  ["M9", 128.160, 46.000],
  ["M9", 138.160, 84.000],
  ["M9", 138.160, 90.000],
  ["M9", 138.160, 96.000],
  ["M9", 128.160, 84.000],
  ["M9", 128.160, 90.000],
  ["M9", 128.160, 96.000],
  ["M9", 138.160, 134.000],
  ["M9", 138.160, 140.000],
  ["M9", 138.160, 146.000],
  ["M9", 128.160, 134.000],
  ["M9", 128.160, 140.000],
  ["M9", 128.160, 146.000],
  ["M9", 188.160, 34.000],
  ["M9", 188.160, 40.000],
  ["M9", 188.160, 46.000],
  ["M9", 178.160, 34.000],
  ["M9", 178.160, 40.000],
  ["M9", 178.160, 46.000],
  ["M9", 188.160, 84.000],
  ["M9", 188.160, 90.000],
  ["M9", 188.160, 96.000],
  ["M9", 178.160, 84.000],
  ["M9", 178.160, 90.000],
  ["M9", 178.160, 96.000],
  ["M9", 188.160, 134.000],
  ["M9", 188.160, 140.000],
  ["M9", 188.160, 146.000],
  ["M9", 178.160, 134.000],
  ["M9", 178.160, 140.000],
  ["M9", 178.160, 146.000],
  ["M9", 238.160, 34.000],
  ["M9", 238.160, 40.000],
  ["M9", 238.160, 46.000],
  ["M9", 228.160, 34.000],
  ["M9", 228.160, 40.000],
  ["M9", 228.160, 46.000],
  ["M9", 238.160, 84.000],
  ["M9", 238.160, 90.000],
  ["M9", 238.160, 96.000],
  ["M9", 228.160, 84.000],
  ["M9", 228.160, 90.000],
  ["M9", 228.160, 96.000],
  ["M9", 238.160, 134.000],
  ["M9", 238.160, 140.000],
  ["M9", 238.160, 146.000],
  ["M9", 228.160, 134.000],
  ["M9", 228.160, 140.000],
  ["M9", 228.160, 146.000],
  ["M9", 288.160, 34.000],
  ["M9", 288.160, 40.000],
  ["M9", 288.160, 46.000],
  ["M9", 278.160, 34.000],
  ["M9", 278.160, 40.000],
  ["M9", 278.160, 46.000],
  ["M9", 288.160, 84.000],
  ["M9", 288.160, 90.000],
  ["M9", 288.160, 96.000],
  ["M9", 278.160, 84.000],
  ["M9", 278.160, 90.000],
  ["M9", 278.160, 96.000],
  ["M9", 288.160, 134.000],
  ["M9", 288.160, 140.000],
  ["M9", 288.160, 146.000],
  ["M9", 278.160, 134.000],
  ["M9", 278.160, 140.000],
  ["M9", 278.160, 146.000],
  ["M9", 338.160, 34.000],
  ["M9", 338.160, 40.000],
  ["M9", 338.160, 46.000],
  ["M9", 328.160, 34.000],
  ["M9", 328.160, 40.000],
  ["M9", 328.160, 46.000],
  ["M9", 338.160, 84.000],
  ["M9", 338.160, 90.000],
  ["M9", 338.160, 96.000],
  ["M9", 328.160, 84.000],
  ["M9", 328.160, 90.000],
  ["M9", 328.160, 96.000],
  ["M9", 338.160, 134.000],
  ["M9", 338.160, 140.000],
  ["M9", 338.160, 146.000],
  ["M9", 328.160, 134.000],
  ["M9", 328.160, 140.000],
  ["M9", 328.160, 146.000],
  ["M9", 388.160, 34.000],
  ["M9", 388.160, 40.000],
  ["M9", 388.160, 46.000],
  ["M9", 378.160, 34.000],
  ["M9", 378.160, 40.000],
  ["M9", 378.160, 46.000],
  ["M9", 388.160, 84.000],
  ["M9", 388.160, 90.000],
  ["M9", 388.160, 96.000],
  ["M9", 378.160, 84.000],
  ["M9", 378.160, 90.000],
  ["M9", 378.160, 96.000],
  ["M9", 388.160, 134.000],
  ["M9", 388.160, 140.000],
  ["M9", 388.160, 146.000],
  ["M9", 378.160, 134.000],
  ["M9", 378.160, 140.000],
  ["M9", 378.160, 146.000],
  ["M9", 438.160, 34.000],
  ["M9", 438.160, 40.000],
  ["M9", 438.160, 46.000],
  ["M9", 428.160, 34.000],
  ["M9", 428.160, 40.000],
  ["M9", 428.160, 46.000],
  ["M9", 438.160, 84.000],
  ["M9", 438.160, 90.000],
  ["M9", 438.160, 96.000],
  ["M9", 428.160, 84.000],
  ["M9", 428.160, 90.000],
  ["M9", 428.160, 96.000],
  ["M9", 438.160, 134.000],
  ["M9", 438.160, 140.000],
  ["M9", 438.160, 146.000],
  ["M9", 428.160, 134.000],
  ["M9", 428.160, 140.000],
  ["M9", 428.160, 146.000],
  ["M9", 488.160, 34.000],
  ["M9", 488.160, 40.000],
  ["M9", 488.160, 46.000],
  ["M9", 478.160, 34.000],
  ["M9", 478.160, 40.000],
  ["M9", 478.160, 46.000],
  ["M9", 488.160, 84.000],
  ["M9", 488.160, 90.000],
  ["M9", 488.160, 96.000],
  ["M9", 478.160, 84.000],
  ["M9", 478.160, 90.000],
  ["M9", 478.160, 96.000],
  ["M9", 488.160, 134.000],
  ["M9", 488.160, 140.000],
  ["M9", 488.160, 146.000],
  ["M9", 478.160, 134.000],
  ["M9", 478.160, 140.000],
  ["M9", 478.160, 146.000],
  ["M9", 538.160, 34.000],
  ["M9", 538.160, 40.000],
  ["M9", 538.160, 46.000],
  ["M9", 528.160, 34.000],
  ["M9", 528.160, 40.000],
  ["M9", 528.160, 46.000],
  ["M9", 538.160, 84.000],
  ["M9", 538.160, 90.000],
  ["M9", 538.160, 96.000],
  ["M9", 528.160, 84.000],
  ["M9", 528.160, 90.000],
  ["M9", 528.160, 96.000],
  ["M9", 538.160, 134.000],
  ["M9", 538.160, 140.000],
  ["M9", 538.160, 146.000],
  ["M9", 528.160, 134.000],
  ["M9", 528.160, 140.000],
  ["M9", 528.160, 146.000],
  ["M9", 588.160, 34.000],
  ["M9", 588.160, 40.000],
  ["M9", 588.160, 46.000],
  ["M9", 578.160, 34.000],
  ["M9", 578.160, 40.000],
  ["M9", 578.160, 46.000],
  ["M9", 588.160, 84.000],
  ["M9", 588.160, 90.000],
  ["M9", 588.160, 96.000],
  ["M9", 578.160, 84.000],
  ["M9", 578.160, 90.000],
  ["M9", 578.160, 96.000],
  ["M9", 588.160, 134.000],
  ["M9", 588.160, 140.000],
  ["M9", 588.160, 146.000],
  ["M9", 578.160, 134.000],
  ["M9", 578.160, 140.000],
  ["M9", 578.160, 146.000],
  ["M9", 638.160, 34.000],
  ["M9", 638.160, 40.000],
  ["M9", 638.160, 46.000],
  ["M9", 628.160, 34.000],
  ["M9", 628.160, 40.000],
  ["M9", 628.160, 46.000],
  ["M9", 638.160, 84.000],
  ["M9", 638.160, 90.000],
  ["M9", 638.160, 96.000],
  ["M9", 628.160, 84.000],
  ["M9", 628.160, 90.000],
  ["M9", 628.160, 96.000],
  ["M9", 638.160, 134.000],
  ["M9", 638.160, 140.000],
  ["M9", 638.160, 146.000],
  ["M9", 628.160, 134.000],
  ["M9", 628.160, 140.000],
  ["M9", 628.160, 146.000],
  ["M9", 688.160, 34.000],
  ["M9", 688.160, 40.000],
  ["M9", 688.160, 46.000],
  ["M9", 678.160, 34.000],
  ["M9", 678.160, 40.000],
  ["M9", 678.160, 46.000],
  ["M9", 688.160, 84.000],
  ["M9", 688.160, 90.000],
  ["M9", 688.160, 96.000],
  ["M9", 678.160, 84.000],
  ["M9", 678.160, 90.000],
  ["M9", 678.160, 96.000],
  ["M9", 688.160, 134.000],
  ["M9", 688.160, 140.000],
  ["M9", 688.160, 146.000],
  ["M9", 678.160, 134.000],
  ["M9", 678.160, 140.000],
  ["M9", 678.160, 146.000],
  ["M9", 738.160, 34.000],
  ["M9", 738.160, 40.000],
  ["M9", 738.160, 46.000],
  ["M9", 728.160, 34.000],
  ["M9", 728.160, 40.000],
  ["M9", 728.160, 46.000],
  ["M9", 738.160, 84.000],
  ["M9", 738.160, 90.000],
  ["M9", 738.160, 96.000],
  ["M9", 728.160, 84.000],
  ["M9", 728.160, 90.000],
  ["M9", 728.160, 96.000],
  ["M9", 738.160, 134.000],
  ["M9", 738.160, 140.000],
  ["M9", 738.160, 146.000],
  ["M9", 728.160, 134.000],
  ["M9", 728.160, 140.000],
  ["M9", 728.160, 146.000],
  ["M9", 788.160, 34.000],
  ["M9", 788.160, 40.000],
  ["M9", 788.160, 46.000],
  ["M9", 778.160, 34.000],
  ["M9", 778.160, 40.000],
  ["M9", 778.160, 46.000],
  ["M9", 788.160, 84.000],
  ["M9", 788.160, 90.000],
  ["M9", 788.160, 96.000],
  ["M9", 778.160, 84.000],
  ["M9", 778.160, 90.000],
  ["M9", 778.160, 96.000],
  ["M9", 788.160, 134.000],
  ["M9", 788.160, 140.000],
  ["M9", 788.160, 146.000],
  ["M9", 778.160, 134.000],
  ["M9", 778.160, 140.000],
  ["M9", 778.160, 146.000],
  ["M9", 838.160, 34.000],
  ["M9", 838.160, 40.000],
  ["M9", 838.160, 46.000],
  ["M9", 828.160, 34.000],
  ["M9", 828.160, 40.000],
  ["M9", 828.160, 46.000],
  ["M9", 838.160, 84.000],
  ["M9", 838.160, 90.000],
  ["M9", 838.160, 96.000],
  ["M9", 828.160, 84.000],
  ["M9", 828.160, 90.000],
  ["M9", 828.160, 96.000],
  ["M9", 838.160, 134.000],
  ["M9", 838.160, 140.000],
  ["M9", 838.160, 146.000],
  ["M9", 828.160, 134.000],
  ["M9", 828.160, 140.000],
  ["M9", 828.160, 146.000],
  ["M9", 888.160, 34.000],
  ["M9", 888.160, 40.000],
  ["M9", 888.160, 46.000],
  ["M9", 878.160, 34.000],
  ["M9", 878.160, 40.000],
  ["M9", 878.160, 46.000],
  ["M9", 888.160, 84.000],
  ["M9", 888.160, 90.000],
  ["M9", 888.160, 96.000],
  ["M9", 878.160, 84.000],
  ["M9", 878.160, 90.000],
  ["M9", 878.160, 96.000],
  ["M9", 888.160, 134.000],
  ["M9", 888.160, 140.000],
  ["M9", 888.160, 146.000],
  ["M9", 878.160, 134.000],
  ["M9", 878.160, 140.000],
  ["M9", 878.160, 146.000],
  ["M9", 938.160, 34.000],
  ["M9", 938.160, 40.000],
  ["M9", 938.160, 46.000],
  ["M9", 928.160, 34.000],
  ["M9", 928.160, 40.000],
  ["M9", 928.160, 46.000],
  ["M9", 938.160, 84.000],
  ["M9", 938.160, 90.000],
  ["M9", 938.160, 96.000],
  ["M9", 928.160, 84.000],
  ["M9", 928.160, 90.000],
  ["M9", 928.160, 96.000],
  ["M9", 938.160, 134.000],
  ["M9", 938.160, 140.000],
  ["M9", 938.160, 146.000],
  ["M9", 928.160, 134.000],
  ["M9", 928.160, 140.000],
  ["M9", 928.160, 146.000],
  ["M9", 988.160, 34.000],
  ["M9", 988.160, 40.000],
  ["M9", 988.160, 46.000],
  ["M9", 978.160, 34.000],
  ["M9", 978.160, 40.000],
  ["M9", 978.160, 46.000],
  ["M9", 988.160, 84.000],
  ["M9", 988.160, 90.000],
  ["M9", 988.160, 96.000],
  ["M9", 978.160, 84.000],
  ["M9", 978.160, 90.000],
  ["M9", 978.160, 96.000],
  ["M9", 988.160, 134.000],
  ["M9", 988.160, 140.000],
  ["M9", 988.160, 146.000],
  ["M9", 978.160, 134.000],
  ["M9", 978.160, 140.000],
  ["M9", 978.160, 146.000],
  ["M9", 1038.160, 34.000],
  ["M9", 1038.160, 40.000],
  ["M9", 1038.160, 46.000],
  ["M9", 1028.160, 34.000],
  ["M9", 1028.160, 40.000],
  ["M9", 1028.160, 46.000],
  ["M9", 1038.160, 84.000],
  ["M9", 1038.160, 90.000],
  ["M9", 1038.160, 96.000],
  ["M9", 1028.160, 84.000],
  ["M9", 1028.160, 90.000],
  ["M9", 1028.160, 96.000],
  ["M9", 1038.160, 134.000],
  ["M9", 1038.160, 140.000],
  ["M9", 1038.160, 146.000],
  ["M9", 1028.160, 134.000],
  ["M9", 1028.160, 140.000],
  ["M9", 1028.160, 146.000],
]
VSS = [
  ["M9", 13.160, 15.000],
  ["M9", 13.160, 21.000],
  ["M9", 13.160, 59.000],
  ["M9", 13.160, 65.000],
  ["M9", 13.160, 71.000],
  ["M9", 13.160, 109.000],
  ["M9", 13.160, 115.000],
  ["M9", 13.160, 121.000],
  ["M9", 13.160, 159.000],
  ["M9", 13.160, 165.000],
  ["M9", 63.160, 15.000],
  ["M9", 63.160, 21.000],
  ["M9", 53.160, 15.000],
  ["M9", 53.160, 21.000],
  ["M9", 63.160, 59.000],
  ["M9", 63.160, 65.000],
  ["M9", 63.160, 71.000],
  ["M9", 53.160, 59.000],
  ["M9", 53.160, 65.000],
  ["M9", 53.160, 71.000],
  ["M9", 63.160, 109.000],
  ["M9", 63.160, 115.000],
  ["M9", 63.160, 121.000],
  ["M9", 53.160, 109.000],
  ["M9", 53.160, 115.000],
  ["M9", 53.160, 121.000],
  ["M9", 63.160, 159.000],
  ["M9", 63.160, 165.000],
  ["M9", 53.160, 159.000],
  ["M9", 53.160, 165.000],
  ["M9", 113.160, 15.000],
  ["M9", 113.160, 21.000],
  ["M9", 103.160, 15.000],
  ["M9", 103.160, 21.000],
  ["M9", 113.160, 59.000],
  ["M9", 113.160, 65.000],
  ["M9", 113.160, 71.000],
  ["M9", 103.160, 59.000],
  ["M9", 103.160, 65.000],
  ["M9", 103.160, 71.000],
  ["M9", 113.160, 109.000],
  ["M9", 113.160, 115.000],
  ["M9", 113.160, 121.000],
  ["M9", 103.160, 109.000],
  ["M9", 103.160, 115.000],
  ["M9", 103.160, 121.000],
  ["M9", 113.160, 159.000],
  ["M9", 113.160, 165.000],
  ["M9", 103.160, 159.000],
  ["M9", 103.160, 165.000],
  ["M9", 163.160, 15.000],
  ["M9", 163.160, 21.000],
  ["M9", 153.160, 15.000],
  ["M9", 153.160, 21.000],
  ["M9", 163.160, 59.000],
  ["M9", 163.160, 65.000],
  ["M9", 163.160, 71.000],
  ["M9", 153.160, 59.000],
  ["M9", 153.160, 65.000],
  ["M9", 153.160, 71.000],
  ["M9", 163.160, 109.000],
  ["M9", 163.160, 115.000],
  ["M9", 163.160, 121.000],
  ["M9", 153.160, 109.000],
  ["M9", 153.160, 115.000],
  ["M9", 153.160, 121.000],
  ["M9", 163.160, 159.000],
  ["M9", 163.160, 165.000],
  ["M9", 153.160, 159.000],
  ["M9", 153.160, 165.000],
  ["M9", 213.160, 15.000],
  ["M9", 213.160, 21.000],
  ["M9", 203.160, 15.000],
  ["M9", 203.160, 21.000],
  ["M9", 213.160, 59.000],
  ["M9", 213.160, 65.000],
  ["M9", 213.160, 71.000],
  ["M9", 203.160, 59.000],
  ["M9", 203.160, 65.000],
  ["M9", 203.160, 71.000],
  ["M9", 213.160, 109.000],
  ["M9", 213.160, 115.000],
  ["M9", 213.160, 121.000],
  ["M9", 203.160, 109.000],
  ["M9", 203.160, 115.000],
  ["M9", 203.160, 121.000],
  ["M9", 213.160, 159.000],
  ["M9", 213.160, 165.000],
  ["M9", 203.160, 159.000],
  ["M9", 203.160, 165.000],
  ["M9", 263.160, 15.000],
  ["M9", 263.160, 21.000],
  ["M9", 253.160, 15.000],
  ["M9", 253.160, 21.000],
  ["M9", 263.160, 59.000],
  ["M9", 263.160, 65.000],
  ["M9", 263.160, 71.000],
  ["M9", 253.160, 59.000],
  ["M9", 253.160, 65.000],
  ["M9", 253.160, 71.000],
  ["M9", 263.160, 109.000],
  ["M9", 263.160, 115.000],
  ["M9", 263.160, 121.000],
  ["M9", 253.160, 109.000],
  ["M9", 253.160, 115.000],
  ["M9", 253.160, 121.000],
  ["M9", 263.160, 159.000],
  ["M9", 263.160, 165.000],
  ["M9", 253.160, 159.000],
  ["M9", 253.160, 165.000],
  ["M9", 313.160, 15.000],
  ["M9", 313.160, 21.000],
  ["M9", 303.160, 15.000],
  ["M9", 303.160, 21.000],
  ["M9", 313.160, 59.000],
  ["M9", 313.160, 65.000],
  ["M9", 313.160, 71.000],
  ["M9", 303.160, 59.000],
  ["M9", 303.160, 65.000],
  ["M9", 303.160, 71.000],
  ["M9", 313.160, 109.000],
  ["M9", 313.160, 115.000],
  ["M9", 313.160, 121.000],
  ["M9", 303.160, 109.000],
  ["M9", 303.160, 115.000],
  ["M9", 303.160, 121.000],
  ["M9", 313.160, 159.000],
  ["M9", 313.160, 165.000],
  ["M9", 303.160, 159.000],
  ["M9", 303.160, 165.000],
  ["M9", 363.160, 15.000],
  ["M9", 363.160, 21.000],
  ["M9", 353.160, 15.000],
  ["M9", 353.160, 21.000],
  ["M9", 363.160, 59.000],
  ["M9", 363.160, 65.000],
  ["M9", 363.160, 71.000],
  ["M9", 353.160, 59.000],
  ["M9", 353.160, 65.000],
  ["M9", 353.160, 71.000],
  ["M9", 363.160, 109.000],
  ["M9", 363.160, 115.000],
  ["M9", 363.160, 121.000],
  ["M9", 353.160, 109.000],
  ["M9", 353.160, 115.000],
  ["M9", 353.160, 121.000],
  ["M9", 363.160, 159.000],
  ["M9", 363.160, 165.000],
  ["M9", 353.160, 159.000],
  ["M9", 353.160, 165.000],
  ["M9", 413.160, 15.000],
  ["M9", 413.160, 21.000],
  ["M9", 403.160, 15.000],
  ["M9", 403.160, 21.000],
  ["M9", 413.160, 59.000],
  ["M9", 413.160, 65.000],
  ["M9", 413.160, 71.000],
  ["M9", 403.160, 59.000],
  ["M9", 403.160, 65.000],
  ["M9", 403.160, 71.000],
  ["M9", 413.160, 109.000],
  ["M9", 413.160, 115.000],
  ["M9", 413.160, 121.000],
  ["M9", 403.160, 109.000],
  ["M9", 403.160, 115.000],
  ["M9", 403.160, 121.000],
  ["M9", 413.160, 159.000],
  ["M9", 413.160, 165.000],
  ["M9", 403.160, 159.000],
  ["M9", 403.160, 165.000],
  ["M9", 463.160, 15.000],
  ["M9", 463.160, 21.000],
  ["M9", 453.160, 15.000],
  ["M9", 453.160, 21.000],
  ["M9", 463.160, 59.000],
  ["M9", 463.160, 65.000],
  ["M9", 463.160, 71.000],
  ["M9", 453.160, 59.000],
  ["M9", 453.160, 65.000],
  ["M9", 453.160, 71.000],
  ["M9", 463.160, 109.000],
  ["M9", 463.160, 115.000],
  ["M9", 463.160, 121.000],
  ["M9", 453.160, 109.000],
  ["M9", 453.160, 115.000],
  ["M9", 453.160, 121.000],
  ["M9", 463.160, 159.000],
  ["M9", 463.160, 165.000],
  ["M9", 453.160, 159.000],
  ["M9", 453.160, 165.000],
  ["M9", 513.160, 15.000],
  ["M9", 513.160, 21.000],
  ["M9", 503.160, 15.000],
  ["M9", 503.160, 21.000],
  ["M9", 513.160, 59.000],
  ["M9", 513.160, 65.000],
  ["M9", 513.160, 71.000],
  ["M9", 503.160, 59.000],
  ["M9", 503.160, 65.000],
  ["M9", 503.160, 71.000],
  ["M9", 513.160, 109.000],
  ["M9", 513.160, 115.000],
  ["M9", 513.160, 121.000],
  ["M9", 503.160, 109.000],
  ["M9", 503.160, 115.000],
  ["M9", 503.160, 121.000],
  ["M9", 513.160, 159.000],
  ["M9", 513.160, 165.000],
  ["M9", 503.160, 159.000],
  ["M9", 503.160, 165.000],
  ["M9", 563.160, 15.000],
  ["M9", 563.160, 21.000],
  ["M9", 553.160, 15.000],
  ["M9", 553.160, 21.000],
  ["M9", 563.160, 59.000],
  ["M9", 563.160, 65.000],
  ["M9", 563.160, 71.000],
  ["M9", 553.160, 59.000],
  ["M9", 553.160, 65.000],
  ["M9", 553.160, 71.000],
  ["M9", 563.160, 109.000],
  ["M9", 563.160, 115.000],
  ["M9", 563.160, 121.000],
  ["M9", 553.160, 109.000],
  ["M9", 553.160, 115.000],
  ["M9", 553.160, 121.000],
  ["M9", 563.160, 159.000],
  ["M9", 563.160, 165.000],
  ["M9", 553.160, 159.000],
  ["M9", 553.160, 165.000],
  ["M9", 613.160, 15.000],
  ["M9", 613.160, 21.000],
  ["M9", 603.160, 15.000],
  ["M9", 603.160, 21.000],
  ["M9", 613.160, 59.000],
  ["M9", 613.160, 65.000],
  ["M9", 613.160, 71.000],
  ["M9", 603.160, 59.000],
  ["M9", 603.160, 65.000],
  ["M9", 603.160, 71.000],
  ["M9", 613.160, 109.000],
  ["M9", 613.160, 115.000],
  ["M9", 613.160, 121.000],
  ["M9", 603.160, 109.000],
  ["M9", 603.160, 115.000],
  ["M9", 603.160, 121.000],
  ["M9", 613.160, 159.000],
  ["M9", 613.160, 165.000],
  ["M9", 603.160, 159.000],
  ["M9", 603.160, 165.000],
  ["M9", 663.160, 15.000],
  ["M9", 663.160, 21.000],
  ["M9", 653.160, 15.000],
  ["M9", 653.160, 21.000],
  ["M9", 663.160, 59.000],
  ["M9", 663.160, 65.000],
  ["M9", 663.160, 71.000],
  ["M9", 653.160, 59.000],
  ["M9", 653.160, 65.000],
  ["M9", 653.160, 71.000],
  ["M9", 663.160, 109.000],
  ["M9", 663.160, 115.000],
  ["M9", 663.160, 121.000],
  ["M9", 653.160, 109.000],
  ["M9", 653.160, 115.000],
  ["M9", 653.160, 121.000],
  ["M9", 663.160, 159.000],
  ["M9", 663.160, 165.000],
  ["M9", 653.160, 159.000],
  ["M9", 653.160, 165.000],
  ["M9", 713.160, 15.000],
  ["M9", 713.160, 21.000],
  ["M9", 703.160, 15.000],
  ["M9", 703.160, 21.000],
  ["M9", 713.160, 59.000],
  ["M9", 713.160, 65.000],
  ["M9", 713.160, 71.000],
  ["M9", 703.160, 59.000],
  ["M9", 703.160, 65.000],
  ["M9", 703.160, 71.000],
  ["M9", 713.160, 109.000],
  ["M9", 713.160, 115.000],
  ["M9", 713.160, 121.000],
  ["M9", 703.160, 109.000],
  ["M9", 703.160, 115.000],
  ["M9", 703.160, 121.000],
  ["M9", 713.160, 159.000],
  ["M9", 713.160, 165.000],
  ["M9", 703.160, 159.000],
  ["M9", 703.160, 165.000],
  ["M9", 763.160, 15.000],
  ["M9", 763.160, 21.000],
  ["M9", 753.160, 15.000],
  ["M9", 753.160, 21.000],
  ["M9", 763.160, 59.000],
  ["M9", 763.160, 65.000],
  ["M9", 763.160, 71.000],
  ["M9", 753.160, 59.000],
  ["M9", 753.160, 65.000],
  ["M9", 753.160, 71.000],
  ["M9", 763.160, 109.000],
  ["M9", 763.160, 115.000],
  ["M9", 763.160, 121.000],
  ["M9", 753.160, 109.000],
  ["M9", 753.160, 115.000],
  ["M9", 753.160, 121.000],
  ["M9", 763.160, 159.000],
  ["M9", 763.160, 165.000],
  ["M9", 753.160, 159.000],
  ["M9", 753.160, 165.000],
  ["M9", 813.160, 15.000],
  ["M9", 813.160, 21.000],
  ["M9", 803.160, 15.000],
  ["M9", 803.160, 21.000],
  ["M9", 813.160, 59.000],
  ["M9", 813.160, 65.000],
  ["M9", 813.160, 71.000],
  ["M9", 803.160, 59.000],
  ["M9", 803.160, 65.000],
  ["M9", 803.160, 71.000],
  ["M9", 813.160, 109.000],
  ["M9", 813.160, 115.000],
  ["M9", 813.160, 121.000],
  ["M9", 803.160, 109.000],
  ["M9", 803.160, 115.000],
  ["M9", 803.160, 121.000],
  ["M9", 813.160, 159.000],
  ["M9", 813.160, 165.000],
  ["M9", 803.160, 159.000],
  ["M9", 803.160, 165.000],
  ["M9", 863.160, 15.000],
  ["M9", 863.160, 21.000],
  ["M9", 853.160, 15.000],
  ["M9", 853.160, 21.000],
  ["M9", 863.160, 59.000],
  ["M9", 863.160, 65.000],
  ["M9", 863.160, 71.000],
  ["M9", 853.160, 59.000],
  ["M9", 853.160, 65.000],
  ["M9", 853.160, 71.000],
  ["M9", 863.160, 109.000],
  ["M9", 863.160, 115.000],
  ["M9", 863.160, 121.000],
  ["M9", 853.160, 109.000],
  ["M9", 853.160, 115.000],
  ["M9", 853.160, 121.000],
  ["M9", 863.160, 159.000],
  ["M9", 863.160, 165.000],
  ["M9", 853.160, 159.000],
  ["M9", 853.160, 165.000],
  ["M9", 913.160, 15.000],
  ["M9", 913.160, 21.000],
  ["M9", 903.160, 15.000],
  ["M9", 903.160, 21.000],
  ["M9", 913.160, 59.000],
  ["M9", 913.160, 65.000],
  ["M9", 913.160, 71.000],
  ["M9", 903.160, 59.000],
  ["M9", 903.160, 65.000],
  ["M9", 903.160, 71.000],
  ["M9", 913.160, 109.000],
  ["M9", 913.160, 115.000],
  ["M9", 913.160, 121.000],
  ["M9", 903.160, 109.000],
  ["M9", 903.160, 115.000],
  ["M9", 903.160, 121.000],
  ["M9", 913.160, 159.000],
  ["M9", 913.160, 165.000],
  ["M9", 903.160, 159.000],
  ["M9", 903.160, 165.000],
  ["M9", 963.160, 15.000],
  ["M9", 963.160, 21.000],
  ["M9", 953.160, 15.000],
  ["M9", 953.160, 21.000],
  ["M9", 963.160, 59.000],
  ["M9", 963.160, 65.000],
  ["M9", 963.160, 71.000],
  ["M9", 953.160, 59.000],
  ["M9", 953.160, 65.000],
  ["M9", 953.160, 71.000],
  ["M9", 963.160, 109.000],
  ["M9", 963.160, 115.000],
  ["M9", 963.160, 121.000],
  ["M9", 953.160, 109.000],
  ["M9", 953.160, 115.000],
  ["M9", 953.160, 121.000],
  ["M9", 963.160, 159.000],
  ["M9", 963.160, 165.000],
  ["M9", 953.160, 159.000],
  ["M9", 953.160, 165.000],
  ["M9", 1013.160, 15.000],
  ["M9", 1013.160, 21.000],
  ["M9", 1003.160, 15.000],
  ["M9", 1003.160, 21.000],
  ["M9", 1013.160, 59.000],
  ["M9", 1013.160, 65.000],
  ["M9", 1013.160, 71.000],
  ["M9", 1003.160, 59.000],
  ["M9", 1003.160, 65.000],
  ["M9", 1003.160, 71.000],
  ["M9", 1013.160, 109.000],
  ["M9", 1013.160, 115.000],
  ["M9", 1013.160, 121.000],
  ["M9", 1003.160, 109.000],
  ["M9", 1003.160, 115.000],
  ["M9", 1003.160, 121.000],
  ["M9", 1013.160, 159.000],
  ["M9", 1013.160, 165.000],
  ["M9", 1003.160, 159.000],
  ["M9", 1003.160, 165.000],
  ["M9", 1063.160, 15.000],
  ["M9", 1063.160, 21.000],
  ["M9", 1053.160, 15.000],
  ["M9", 1053.160, 21.000],
  ["M9", 1063.160, 59.000],
  ["M9", 1063.160, 65.000],
  ["M9", 1063.160, 71.000],
  ["M9", 1053.160, 59.000],
  ["M9", 1053.160, 65.000],
  ["M9", 1053.160, 71.000],
  ["M9", 1063.160, 109.000],
  ["M9", 1063.160, 115.000],
  ["M9", 1063.160, 121.000],
  ["M9", 1053.160, 109.000],
  ["M9", 1053.160, 115.000],
  ["M9", 1053.160, 121.000],
  ["M9", 1063.160, 159.000],
  ["M9", 1063.160, 165.000],
  ["M9", 1053.160, 159.000],
  ["M9", 1053.160, 165.000],
]
