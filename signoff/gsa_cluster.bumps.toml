# written by flow/gsa_cluster/bumps.tcl from the top's power grid, not by hand

[power.sources]
VDD = [
  ["M9", 51.849, 34.000],
  ["M9", 51.849, 40.000],
  ["M9", 51.849, 46.000],
  ["M9", 41.849, 34.000],
  ["M9", 41.849, 40.000],
  ["M9", 41.849, 46.000],
  ["M9", 51.849, 84.000],
  ["M9", 51.849, 90.000],
  ["M9", 51.849, 96.000],
  ["M9", 41.849, 84.000],
  ["M9", 41.849, 90.000],
  ["M9", 41.849, 96.000],
  ["M9", 51.849, 134.000],
  ["M9", 51.849, 140.000],
  ["M9", 51.849, 146.000],
  ["M9", 41.849, 134.000],
  ["M9", 41.849, 140.000],
  ["M9", 41.849, 146.000],
  ["M9", 101.849, 34.000],
  ["M9", 101.849, 40.000],
  ["M9", 101.849, 46.000],
  ["M9", 91.849, 34.000],
  ["M9", 91.849, 40.000],
  ["M9", 91.849, 46.000],
  ["M9", 101.849, 84.000],
  ["M9", 101.849, 90.000],
  ["M9", 101.849, 96.000],
  ["M9", 91.849, 84.000],
  ["M9", 91.849, 90.000],
  ["M9", 91.849, 96.000],
  ["M9", 101.849, 134.000],
  ["M9", 101.849, 140.000],
  ["M9", 101.849, 146.000],
  ["M9", 91.849, 134.000],
  ["M9", 91.849, 140.000],
  ["M9", 91.849, 146.000],
  ["M9", 151.849, 34.000],
  ["M9", 151.849, 40.000],
  ["M9", 151.849, 46.000],
  ["M9", 141.849, 34.000],
  ["M9", 141.849, 40.000],
  ["M9", 141.849, 46.000],
  ["M9", 151.849, 84.000],
  ["M9", 151.849, 90.000],
  ["M9", 151.849, 96.000],
  ["M9", 141.849, 84.000],
  ["M9", 141.849, 90.000],
  ["M9", 141.849, 96.000],
  ["M9", 151.849, 134.000],
  ["M9", 151.849, 140.000],
  ["M9", 151.849, 146.000],
  ["M9", 141.849, 134.000],
  ["M9", 141.849, 140.000],
  ["M9", 141.849, 146.000],
  ["M9", 201.849, 34.000],
  ["M9", 201.849, 40.000],
  ["M9", 201.849, 46.000],
  ["M9", 191.849, 34.000],
  ["M9", 191.849, 40.000],
  ["M9", 191.849, 46.000],
  ["M9", 201.849, 84.000],
  ["M9", 201.849, 90.000],
  ["M9", 201.849, 96.000],
  ["M9", 191.849, 84.000],
  ["M9", 191.849, 90.000],
  ["M9", 191.849, 96.000],
  ["M9", 201.849, 134.000],
  ["M9", 201.849, 140.000],
  ["M9", 201.849, 146.000],
  ["M9", 191.849, 134.000],
  ["M9", 191.849, 140.000],
  ["M9", 191.849, 146.000],
  ["M9", 251.849, 34.000],
  ["M9", 251.849, 40.000],
  ["M9", 251.849, 46.000],
  ["M9", 241.849, 34.000],
  ["M9", 241.849, 40.000],
  ["M9", 241.849, 46.000],
  ["M9", 251.849, 84.000],
  ["M9", 251.849, 90.000],
  ["M9", 251.849, 96.000],
  ["M9", 241.849, 84.000],
  ["M9", 241.849, 90.000],
  ["M9", 241.849, 96.000],
  ["M9", 251.849, 134.000],
  ["M9", 251.849, 140.000],
  ["M9", 251.849, 146.000],
  ["M9", 241.849, 134.000],
  ["M9", 241.849, 140.000],
  ["M9", 241.849, 146.000],
  ["M9", 301.849, 34.000],
  ["M9", 301.849, 40.000],
  ["M9", 301.849, 46.000],
  ["M9", 291.849, 34.000],
  ["M9", 291.849, 40.000],
  ["M9", 291.849, 46.000],
  ["M9", 301.849, 84.000],
  ["M9", 301.849, 90.000],
  ["M9", 301.849, 96.000],
  ["M9", 291.849, 84.000],
  ["M9", 291.849, 90.000],
  ["M9", 291.849, 96.000],
  ["M9", 301.849, 134.000],
  ["M9", 301.849, 140.000],
  ["M9", 301.849, 146.000],
  ["M9", 291.849, 134.000],
  ["M9", 291.849, 140.000],
  ["M9", 291.849, 146.000],
  ["M9", 351.849, 34.000],
  ["M9", 351.849, 40.000],
  ["M9", 351.849, 46.000],
  ["M9", 341.849, 34.000],
  ["M9", 341.849, 40.000],
  ["M9", 341.849, 46.000],
  ["M9", 351.849, 84.000],
  ["M9", 351.849, 90.000],
  ["M9", 351.849, 96.000],
  ["M9", 341.849, 84.000],
  ["M9", 341.849, 90.000],
  ["M9", 341.849, 96.000],
  ["M9", 351.849, 134.000],
  ["M9", 351.849, 140.000],
  ["M9", 351.849, 146.000],
  ["M9", 341.849, 134.000],
  ["M9", 341.849, 140.000],
  ["M9", 341.849, 146.000],
  ["M9", 401.849, 34.000],
  ["M9", 401.849, 40.000],
  ["M9", 401.849, 46.000],
  ["M9", 391.849, 34.000],
  ["M9", 391.849, 40.000],
  ["M9", 391.849, 46.000],
  ["M9", 401.849, 84.000],
  ["M9", 401.849, 90.000],
  ["M9", 401.849, 96.000],
  ["M9", 391.849, 84.000],
  ["M9", 391.849, 90.000],
  ["M9", 391.849, 96.000],
  ["M9", 401.849, 134.000],
  ["M9", 401.849, 140.000],
  ["M9", 401.849, 146.000],
  ["M9", 391.849, 134.000],
  ["M9", 391.849, 140.000],
  ["M9", 391.849, 146.000],
  ["M9", 451.849, 34.000],
  ["M9", 451.849, 40.000],
  ["M9", 451.849, 46.000],
  ["M9", 441.849, 34.000],
  ["M9", 441.849, 40.000],
  ["M9", 441.849, 46.000],
  ["M9", 451.849, 84.000],
  ["M9", 451.849, 90.000],
  ["M9", 451.849, 96.000],
  ["M9", 441.849, 84.000],
  ["M9", 441.849, 90.000],
  ["M9", 441.849, 96.000],
  ["M9", 451.849, 134.000],
  ["M9", 451.849, 140.000],
  ["M9", 451.849, 146.000],
  ["M9", 441.849, 134.000],
  ["M9", 441.849, 140.000],
  ["M9", 441.849, 146.000],
  ["M9", 501.849, 34.000],
  ["M9", 501.849, 40.000],
  ["M9", 501.849, 46.000],
  ["M9", 491.849, 34.000],
  ["M9", 491.849, 40.000],
  ["M9", 491.849, 46.000],
  ["M9", 501.849, 84.000],
  ["M9", 501.849, 90.000],
  ["M9", 501.849, 96.000],
  ["M9", 491.849, 84.000],
  ["M9", 491.849, 90.000],
  ["M9", 491.849, 96.000],
  ["M9", 501.849, 134.000],
  ["M9", 501.849, 140.000],
  ["M9", 501.849, 146.000],
  ["M9", 491.849, 134.000],
  ["M9", 491.849, 140.000],
  ["M9", 491.849, 146.000],
  ["M9", 551.849, 34.000],
  ["M9", 551.849, 40.000],
  ["M9", 551.849, 46.000],
  ["M9", 541.849, 34.000],
  ["M9", 541.849, 40.000],
  ["M9", 541.849, 46.000],
  ["M9", 551.849, 84.000],
  ["M9", 551.849, 90.000],
  ["M9", 551.849, 96.000],
  ["M9", 541.849, 84.000],
  ["M9", 541.849, 90.000],
  ["M9", 541.849, 96.000],
  ["M9", 551.849, 134.000],
  ["M9", 551.849, 140.000],
  ["M9", 551.849, 146.000],
  ["M9", 541.849, 134.000],
  ["M9", 541.849, 140.000],
  ["M9", 541.849, 146.000],
  ["M9", 601.849, 34.000],
  ["M9", 601.849, 40.000],
  ["M9", 601.849, 46.000],
  ["M9", 591.849, 34.000],
  ["M9", 591.849, 40.000],
  ["M9", 591.849, 46.000],
  ["M9", 601.849, 84.000],
  ["M9", 601.849, 90.000],
  ["M9", 601.849, 96.000],
  ["M9", 591.849, 84.000],
  ["M9", 591.849, 90.000],
  ["M9", 591.849, 96.000],
  ["M9", 601.849, 134.000],
  ["M9", 601.849, 140.000],
  ["M9", 601.849, 146.000],
  ["M9", 591.849, 134.000],
  ["M9", 591.849, 140.000],
  ["M9", 591.849, 146.000],
  ["M9", 651.849, 34.000],
  ["M9", 651.849, 40.000],
  ["M9", 651.849, 46.000],
  ["M9", 641.849, 34.000],
  ["M9", 641.849, 40.000],
  ["M9", 641.849, 46.000],
  ["M9", 651.849, 84.000],
  ["M9", 651.849, 90.000],
  ["M9", 651.849, 96.000],
  ["M9", 641.849, 84.000],
  ["M9", 641.849, 90.000],
  ["M9", 641.849, 96.000],
  ["M9", 651.849, 134.000],
  ["M9", 651.849, 140.000],
  ["M9", 651.849, 146.000],
  ["M9", 641.849, 134.000],
  ["M9", 641.849, 140.000],
  ["M9", 641.849, 146.000],
  ["M9", 701.849, 34.000],
  ["M9", 701.849, 40.000],
  ["M9", 701.849, 46.000],
  ["M9", 691.849, 34.000],
  ["M9", 691.849, 40.000],
  ["M9", 691.849, 46.000],
  ["M9", 701.849, 84.000],
  ["M9", 701.849, 90.000],
  ["M9", 701.849, 96.000],
  ["M9", 691.849, 84.000],
  ["M9", 691.849, 90.000],
  ["M9", 691.849, 96.000],
  ["M9", 701.849, 134.000],
  ["M9", 701.849, 140.000],
  ["M9", 701.849, 146.000],
  ["M9", 691.849, 134.000],
  ["M9", 691.849, 140.000],
  ["M9", 691.849, 146.000],
  ["M9", 751.849, 34.000],
  ["M9", 751.849, 40.000],
  ["M9", 751.849, 46.000],
  ["M9", 741.849, 34.000],
  ["M9", 741.849, 40.000],
  ["M9", 741.849, 46.000],
  ["M9", 751.849, 84.000],
  ["M9", 751.849, 90.000],
  ["M9", 751.849, 96.000],
  ["M9", 741.849, 84.000],
  ["M9", 741.849, 90.000],
  ["M9", 741.849, 96.000],
  ["M9", 751.849, 134.000],
  ["M9", 751.849, 140.000],
  ["M9", 751.849, 146.000],
  ["M9", 741.849, 134.000],
  ["M9", 741.849, 140.000],
  ["M9", 741.849, 146.000],
  ["M9", 801.849, 34.000],
  ["M9", 801.849, 40.000],
  ["M9", 801.849, 46.000],
  ["M9", 791.849, 34.000],
  ["M9", 791.849, 40.000],
  ["M9", 791.849, 46.000],
  ["M9", 801.849, 84.000],
  ["M9", 801.849, 90.000],
  ["M9", 801.849, 96.000],
  ["M9", 791.849, 84.000],
  ["M9", 791.849, 90.000],
  ["M9", 791.849, 96.000],
  ["M9", 801.849, 134.000],
  ["M9", 801.849, 140.000],
  ["M9", 801.849, 146.000],
  ["M9", 791.849, 134.000],
  ["M9", 791.849, 140.000],
  ["M9", 791.849, 146.000],
  ["M9", 851.849, 34.000],
  ["M9", 851.849, 40.000],
  ["M9", 851.849, 46.000],
  ["M9", 841.849, 34.000],
  ["M9", 841.849, 40.000],
  ["M9", 841.849, 46.000],
  ["M9", 851.849, 84.000],
  ["M9", 851.849, 90.000],
  ["M9", 851.849, 96.000],
  ["M9", 841.849, 84.000],
  ["M9", 841.849, 90.000],
  ["M9", 841.849, 96.000],
  ["M9", 851.849, 134.000],
  ["M9", 851.849, 140.000],
  ["M9", 851.849, 146.000],
  ["M9", 841.849, 134.000],
  ["M9", 841.849, 140.000],
  ["M9", 841.849, 146.000],
  ["M9", 901.849, 34.000],
  ["M9", 901.849, 40.000],
  ["M9", 901.849, 46.000],
  ["M9", 891.849, 34.000],
  ["M9", 891.849, 40.000],
  ["M9", 891.849, 46.000],
  ["M9", 901.849, 84.000],
  ["M9", 901.849, 90.000],
  ["M9", 901.849, 96.000],
  ["M9", 891.849, 84.000],
  ["M9", 891.849, 90.000],
  ["M9", 891.849, 96.000],
  ["M9", 901.849, 134.000],
  ["M9", 901.849, 140.000],
  ["M9", 901.849, 146.000],
  ["M9", 891.849, 134.000],
  ["M9", 891.849, 140.000],
  ["M9", 891.849, 146.000],
  ["M9", 951.849, 34.000],
  ["M9", 951.849, 40.000],
  ["M9", 951.849, 46.000],
  ["M9", 941.849, 34.000],
  ["M9", 941.849, 40.000],
  ["M9", 941.849, 46.000],
  ["M9", 951.849, 84.000],
  ["M9", 951.849, 90.000],
  ["M9", 951.849, 96.000],
  ["M9", 941.849, 84.000],
  ["M9", 941.849, 90.000],
  ["M9", 941.849, 96.000],
  ["M9", 951.849, 134.000],
  ["M9", 951.849, 140.000],
  ["M9", 951.849, 146.000],
  ["M9", 941.849, 134.000],
  ["M9", 941.849, 140.000],
  ["M9", 941.849, 146.000],
  ["M9", 1001.849, 34.000],
  ["M9", 1001.849, 40.000],
  ["M9", 1001.849, 46.000],
  ["M9", 991.849, 34.000],
  ["M9", 991.849, 40.000],
  ["M9", 991.849, 46.000],
  ["M9", 1001.849, 84.000],
  ["M9", 1001.849, 90.000],
  ["M9", 1001.849, 96.000],
  ["M9", 991.849, 84.000],
  ["M9", 991.849, 90.000],
  ["M9", 991.849, 96.000],
  ["M9", 1001.849, 134.000],
  ["M9", 1001.849, 140.000],
  ["M9", 1001.849, 146.000],
  ["M9", 991.849, 134.000],
  ["M9", 991.849, 140.000],
  ["M9", 991.849, 146.000],
  ["M9", 1051.849, 34.000],
  ["M9", 1051.849, 40.000],
  ["M9", 1051.849, 46.000],
  ["M9", 1041.849, 34.000],
  ["M9", 1041.849, 40.000],
  ["M9", 1041.849, 46.000],
  ["M9", 1051.849, 84.000],
  ["M9", 1051.849, 90.000],
  ["M9", 1051.849, 96.000],
  ["M9", 1041.849, 84.000],
  ["M9", 1041.849, 90.000],
  ["M9", 1041.849, 96.000],
  ["M9", 1051.849, 134.000],
  ["M9", 1051.849, 140.000],
  ["M9", 1051.849, 146.000],
  ["M9", 1041.849, 134.000],
  ["M9", 1041.849, 140.000],
  ["M9", 1041.849, 146.000],
]
VSS = [
  ["M9", 26.849, 15.000],
  ["M9", 26.849, 21.000],
  ["M9", 16.849, 15.000],
  ["M9", 16.849, 21.000],
  ["M9", 26.849, 59.000],
  ["M9", 26.849, 65.000],
  ["M9", 26.849, 71.000],
  ["M9", 16.849, 59.000],
  ["M9", 16.849, 65.000],
  ["M9", 16.849, 71.000],
  ["M9", 26.849, 109.000],
  ["M9", 26.849, 115.000],
  ["M9", 26.849, 121.000],
  ["M9", 16.849, 109.000],
  ["M9", 16.849, 115.000],
  ["M9", 16.849, 121.000],
  ["M9", 26.849, 159.000],
  ["M9", 26.849, 165.000],
  ["M9", 16.849, 159.000],
  ["M9", 16.849, 165.000],
  ["M9", 76.849, 15.000],
  ["M9", 76.849, 21.000],
  ["M9", 66.849, 15.000],
  ["M9", 66.849, 21.000],
  ["M9", 76.849, 59.000],
  ["M9", 76.849, 65.000],
  ["M9", 76.849, 71.000],
  ["M9", 66.849, 59.000],
  ["M9", 66.849, 65.000],
  ["M9", 66.849, 71.000],
  ["M9", 76.849, 109.000],
  ["M9", 76.849, 115.000],
  ["M9", 76.849, 121.000],
  ["M9", 66.849, 109.000],
  ["M9", 66.849, 115.000],
  ["M9", 66.849, 121.000],
  ["M9", 76.849, 159.000],
  ["M9", 76.849, 165.000],
  ["M9", 66.849, 159.000],
  ["M9", 66.849, 165.000],
  ["M9", 126.849, 15.000],
  ["M9", 126.849, 21.000],
  ["M9", 116.849, 15.000],
  ["M9", 116.849, 21.000],
  ["M9", 126.849, 59.000],
  ["M9", 126.849, 65.000],
  ["M9", 126.849, 71.000],
  ["M9", 116.849, 59.000],
  ["M9", 116.849, 65.000],
  ["M9", 116.849, 71.000],
  ["M9", 126.849, 109.000],
  ["M9", 126.849, 115.000],
  ["M9", 126.849, 121.000],
  ["M9", 116.849, 109.000],
  ["M9", 116.849, 115.000],
  ["M9", 116.849, 121.000],
  ["M9", 126.849, 159.000],
  ["M9", 126.849, 165.000],
  ["M9", 116.849, 159.000],
  ["M9", 116.849, 165.000],
  ["M9", 176.849, 15.000],
  ["M9", 176.849, 21.000],
  ["M9", 166.849, 15.000],
  ["M9", 166.849, 21.000],
  ["M9", 176.849, 59.000],
  ["M9", 176.849, 65.000],
  ["M9", 176.849, 71.000],
  ["M9", 166.849, 59.000],
  ["M9", 166.849, 65.000],
  ["M9", 166.849, 71.000],
  ["M9", 176.849, 109.000],
  ["M9", 176.849, 115.000],
  ["M9", 176.849, 121.000],
  ["M9", 166.849, 109.000],
  ["M9", 166.849, 115.000],
  ["M9", 166.849, 121.000],
  ["M9", 176.849, 159.000],
  ["M9", 176.849, 165.000],
  ["M9", 166.849, 159.000],
  ["M9", 166.849, 165.000],
  ["M9", 226.849, 15.000],
  ["M9", 226.849, 21.000],
  ["M9", 216.849, 15.000],
  ["M9", 216.849, 21.000],
  ["M9", 226.849, 59.000],
  ["M9", 226.849, 65.000],
  ["M9", 226.849, 71.000],
  ["M9", 216.849, 59.000],
  ["M9", 216.849, 65.000],
  ["M9", 216.849, 71.000],
  ["M9", 226.849, 109.000],
  ["M9", 226.849, 115.000],
  ["M9", 226.849, 121.000],
  ["M9", 216.849, 109.000],
  ["M9", 216.849, 115.000],
  ["M9", 216.849, 121.000],
  ["M9", 226.849, 159.000],
  ["M9", 226.849, 165.000],
  ["M9", 216.849, 159.000],
  ["M9", 216.849, 165.000],
  ["M9", 276.849, 15.000],
  ["M9", 276.849, 21.000],
  ["M9", 266.849, 15.000],
  ["M9", 266.849, 21.000],
  ["M9", 276.849, 59.000],
  ["M9", 276.849, 65.000],
  ["M9", 276.849, 71.000],
  ["M9", 266.849, 59.000],
  ["M9", 266.849, 65.000],
  ["M9", 266.849, 71.000],
  ["M9", 276.849, 109.000],
  ["M9", 276.849, 115.000],
  ["M9", 276.849, 121.000],
  ["M9", 266.849, 109.000],
  ["M9", 266.849, 115.000],
  ["M9", 266.849, 121.000],
  ["M9", 276.849, 159.000],
  ["M9", 276.849, 165.000],
  ["M9", 266.849, 159.000],
  ["M9", 266.849, 165.000],
  ["M9", 326.849, 15.000],
  ["M9", 326.849, 21.000],
  ["M9", 316.849, 15.000],
  ["M9", 316.849, 21.000],
  ["M9", 326.849, 59.000],
  ["M9", 326.849, 65.000],
  ["M9", 326.849, 71.000],
  ["M9", 316.849, 59.000],
  ["M9", 316.849, 65.000],
  ["M9", 316.849, 71.000],
  ["M9", 326.849, 109.000],
  ["M9", 326.849, 115.000],
  ["M9", 326.849, 121.000],
  ["M9", 316.849, 109.000],
  ["M9", 316.849, 115.000],
  ["M9", 316.849, 121.000],
  ["M9", 326.849, 159.000],
  ["M9", 326.849, 165.000],
  ["M9", 316.849, 159.000],
  ["M9", 316.849, 165.000],
  ["M9", 376.849, 15.000],
  ["M9", 376.849, 21.000],
  ["M9", 366.849, 15.000],
  ["M9", 366.849, 21.000],
  ["M9", 376.849, 59.000],
  ["M9", 376.849, 65.000],
  ["M9", 376.849, 71.000],
  ["M9", 366.849, 59.000],
  ["M9", 366.849, 65.000],
  ["M9", 366.849, 71.000],
  ["M9", 376.849, 109.000],
  ["M9", 376.849, 115.000],
  ["M9", 376.849, 121.000],
  ["M9", 366.849, 109.000],
  ["M9", 366.849, 115.000],
  ["M9", 366.849, 121.000],
  ["M9", 376.849, 159.000],
  ["M9", 376.849, 165.000],
  ["M9", 366.849, 159.000],
  ["M9", 366.849, 165.000],
  ["M9", 426.849, 15.000],
  ["M9", 426.849, 21.000],
  ["M9", 416.849, 15.000],
  ["M9", 416.849, 21.000],
  ["M9", 426.849, 59.000],
  ["M9", 426.849, 65.000],
  ["M9", 426.849, 71.000],
  ["M9", 416.849, 59.000],
  ["M9", 416.849, 65.000],
  ["M9", 416.849, 71.000],
  ["M9", 426.849, 109.000],
  ["M9", 426.849, 115.000],
  ["M9", 426.849, 121.000],
  ["M9", 416.849, 109.000],
  ["M9", 416.849, 115.000],
  ["M9", 416.849, 121.000],
  ["M9", 426.849, 159.000],
  ["M9", 426.849, 165.000],
  ["M9", 416.849, 159.000],
  ["M9", 416.849, 165.000],
  ["M9", 476.849, 15.000],
  ["M9", 476.849, 21.000],
  ["M9", 466.849, 15.000],
  ["M9", 466.849, 21.000],
  ["M9", 476.849, 59.000],
  ["M9", 476.849, 65.000],
  ["M9", 476.849, 71.000],
  ["M9", 466.849, 59.000],
  ["M9", 466.849, 65.000],
  ["M9", 466.849, 71.000],
  ["M9", 476.849, 109.000],
  ["M9", 476.849, 115.000],
  ["M9", 476.849, 121.000],
  ["M9", 466.849, 109.000],
  ["M9", 466.849, 115.000],
  ["M9", 466.849, 121.000],
  ["M9", 476.849, 159.000],
  ["M9", 476.849, 165.000],
  ["M9", 466.849, 159.000],
  ["M9", 466.849, 165.000],
  ["M9", 526.849, 15.000],
  ["M9", 526.849, 21.000],
  ["M9", 516.849, 15.000],
  ["M9", 516.849, 21.000],
  ["M9", 526.849, 59.000],
  ["M9", 526.849, 65.000],
  ["M9", 526.849, 71.000],
  ["M9", 516.849, 59.000],
  ["M9", 516.849, 65.000],
  ["M9", 516.849, 71.000],
  ["M9", 526.849, 109.000],
  ["M9", 526.849, 115.000],
  ["M9", 526.849, 121.000],
  ["M9", 516.849, 109.000],
  ["M9", 516.849, 115.000],
  ["M9", 516.849, 121.000],
  ["M9", 526.849, 159.000],
  ["M9", 526.849, 165.000],
  ["M9", 516.849, 159.000],
  ["M9", 516.849, 165.000],
  ["M9", 576.849, 15.000],
  ["M9", 576.849, 21.000],
  ["M9", 566.849, 15.000],
  ["M9", 566.849, 21.000],
  ["M9", 576.849, 59.000],
  ["M9", 576.849, 65.000],
  ["M9", 576.849, 71.000],
  ["M9", 566.849, 59.000],
  ["M9", 566.849, 65.000],
  ["M9", 566.849, 71.000],
  ["M9", 576.849, 109.000],
  ["M9", 576.849, 115.000],
  ["M9", 576.849, 121.000],
  ["M9", 566.849, 109.000],
  ["M9", 566.849, 115.000],
  ["M9", 566.849, 121.000],
  ["M9", 576.849, 159.000],
  ["M9", 576.849, 165.000],
  ["M9", 566.849, 159.000],
  ["M9", 566.849, 165.000],
  ["M9", 626.849, 15.000],
  ["M9", 626.849, 21.000],
  ["M9", 616.849, 15.000],
  ["M9", 616.849, 21.000],
  ["M9", 626.849, 59.000],
  ["M9", 626.849, 65.000],
  ["M9", 626.849, 71.000],
  ["M9", 616.849, 59.000],
  ["M9", 616.849, 65.000],
  ["M9", 616.849, 71.000],
  ["M9", 626.849, 109.000],
  ["M9", 626.849, 115.000],
  ["M9", 626.849, 121.000],
  ["M9", 616.849, 109.000],
  ["M9", 616.849, 115.000],
  ["M9", 616.849, 121.000],
  ["M9", 626.849, 159.000],
  ["M9", 626.849, 165.000],
  ["M9", 616.849, 159.000],
  ["M9", 616.849, 165.000],
  ["M9", 676.849, 15.000],
  ["M9", 676.849, 21.000],
  ["M9", 666.849, 15.000],
  ["M9", 666.849, 21.000],
  ["M9", 676.849, 59.000],
  ["M9", 676.849, 65.000],
  ["M9", 676.849, 71.000],
  ["M9", 666.849, 59.000],
  ["M9", 666.849, 65.000],
  ["M9", 666.849, 71.000],
  ["M9", 676.849, 109.000],
  ["M9", 676.849, 115.000],
  ["M9", 676.849, 121.000],
  ["M9", 666.849, 109.000],
  ["M9", 666.849, 115.000],
  ["M9", 666.849, 121.000],
  ["M9", 676.849, 159.000],
  ["M9", 676.849, 165.000],
  ["M9", 666.849, 159.000],
  ["M9", 666.849, 165.000],
  ["M9", 726.849, 15.000],
  ["M9", 726.849, 21.000],
  ["M9", 716.849, 15.000],
  ["M9", 716.849, 21.000],
  ["M9", 726.849, 59.000],
  ["M9", 726.849, 65.000],
  ["M9", 726.849, 71.000],
  ["M9", 716.849, 59.000],
  ["M9", 716.849, 65.000],
  ["M9", 716.849, 71.000],
  ["M9", 726.849, 109.000],
  ["M9", 726.849, 115.000],
  ["M9", 726.849, 121.000],
  ["M9", 716.849, 109.000],
  ["M9", 716.849, 115.000],
  ["M9", 716.849, 121.000],
  ["M9", 726.849, 159.000],
  ["M9", 726.849, 165.000],
  ["M9", 716.849, 159.000],
  ["M9", 716.849, 165.000],
  ["M9", 776.849, 15.000],
  ["M9", 776.849, 21.000],
  ["M9", 766.849, 15.000],
  ["M9", 766.849, 21.000],
  ["M9", 776.849, 59.000],
  ["M9", 776.849, 65.000],
  ["M9", 776.849, 71.000],
  ["M9", 766.849, 59.000],
  ["M9", 766.849, 65.000],
  ["M9", 766.849, 71.000],
  ["M9", 776.849, 109.000],
  ["M9", 776.849, 115.000],
  ["M9", 776.849, 121.000],
  ["M9", 766.849, 109.000],
  ["M9", 766.849, 115.000],
  ["M9", 766.849, 121.000],
  ["M9", 776.849, 159.000],
  ["M9", 776.849, 165.000],
  ["M9", 766.849, 159.000],
  ["M9", 766.849, 165.000],
  ["M9", 826.849, 15.000],
  ["M9", 826.849, 21.000],
  ["M9", 816.849, 15.000],
  ["M9", 816.849, 21.000],
  ["M9", 826.849, 59.000],
  ["M9", 826.849, 65.000],
  ["M9", 826.849, 71.000],
  ["M9", 816.849, 59.000],
  ["M9", 816.849, 65.000],
  ["M9", 816.849, 71.000],
  ["M9", 826.849, 109.000],
  ["M9", 826.849, 115.000],
  ["M9", 826.849, 121.000],
  ["M9", 816.849, 109.000],
  ["M9", 816.849, 115.000],
  ["M9", 816.849, 121.000],
  ["M9", 826.849, 159.000],
  ["M9", 826.849, 165.000],
  ["M9", 816.849, 159.000],
  ["M9", 816.849, 165.000],
  ["M9", 876.849, 15.000],
  ["M9", 876.849, 21.000],
  ["M9", 866.849, 15.000],
  ["M9", 866.849, 21.000],
  ["M9", 876.849, 59.000],
  ["M9", 876.849, 65.000],
  ["M9", 876.849, 71.000],
  ["M9", 866.849, 59.000],
  ["M9", 866.849, 65.000],
  ["M9", 866.849, 71.000],
  ["M9", 876.849, 109.000],
  ["M9", 876.849, 115.000],
  ["M9", 876.849, 121.000],
  ["M9", 866.849, 109.000],
  ["M9", 866.849, 115.000],
  ["M9", 866.849, 121.000],
  ["M9", 876.849, 159.000],
  ["M9", 876.849, 165.000],
  ["M9", 866.849, 159.000],
  ["M9", 866.849, 165.000],
  ["M9", 926.849, 15.000],
  ["M9", 926.849, 21.000],
  ["M9", 916.849, 15.000],
  ["M9", 916.849, 21.000],
  ["M9", 926.849, 59.000],
  ["M9", 926.849, 65.000],
  ["M9", 926.849, 71.000],
  ["M9", 916.849, 59.000],
  ["M9", 916.849, 65.000],
  ["M9", 916.849, 71.000],
  ["M9", 926.849, 109.000],
  ["M9", 926.849, 115.000],
  ["M9", 926.849, 121.000],
  ["M9", 916.849, 109.000],
  ["M9", 916.849, 115.000],
  ["M9", 916.849, 121.000],
  ["M9", 926.849, 159.000],
  ["M9", 926.849, 165.000],
  ["M9", 916.849, 159.000],
  ["M9", 916.849, 165.000],
  ["M9", 976.849, 15.000],
  ["M9", 976.849, 21.000],
  ["M9", 966.849, 15.000],
  ["M9", 966.849, 21.000],
  ["M9", 976.849, 59.000],
  ["M9", 976.849, 65.000],
  ["M9", 976.849, 71.000],
  ["M9", 966.849, 59.000],
  ["M9", 966.849, 65.000],
  ["M9", 966.849, 71.000],
  ["M9", 976.849, 109.000],
  ["M9", 976.849, 115.000],
  ["M9", 976.849, 121.000],
  ["M9", 966.849, 109.000],
  ["M9", 966.849, 115.000],
  ["M9", 966.849, 121.000],
  ["M9", 976.849, 159.000],
  ["M9", 976.849, 165.000],
  ["M9", 966.849, 159.000],
  ["M9", 966.849, 165.000],
  ["M9", 1026.849, 15.000],
  ["M9", 1026.849, 21.000],
  ["M9", 1016.849, 15.000],
  ["M9", 1016.849, 21.000],
  ["M9", 1026.849, 59.000],
  ["M9", 1026.849, 65.000],
  ["M9", 1026.849, 71.000],
  ["M9", 1016.849, 59.000],
  ["M9", 1016.849, 65.000],
  ["M9", 1016.849, 71.000],
  ["M9", 1026.849, 109.000],
  ["M9", 1026.849, 115.000],
  ["M9", 1026.849, 121.000],
  ["M9", 1016.849, 109.000],
  ["M9", 1016.849, 115.000],
  ["M9", 1016.849, 121.000],
  ["M9", 1026.849, 159.000],
  ["M9", 1026.849, 165.000],
  ["M9", 1016.849, 159.000],
  ["M9", 1016.849, 165.000],
  ["M9", 1076.849, 15.000],
  ["M9", 1076.849, 21.000],
  ["M9", 1066.849, 15.000],
  ["M9", 1066.849, 21.000],
  ["M9", 1076.849, 59.000],
  ["M9", 1076.849, 65.000],
  ["M9", 1076.849, 71.000],
  ["M9", 1066.849, 59.000],
  ["M9", 1066.849, 65.000],
  ["M9", 1066.849, 71.000],
  ["M9", 1076.849, 109.000],
  ["M9", 1076.849, 115.000],
  ["M9", 1076.849, 121.000],
  ["M9", 1066.849, 109.000],
  ["M9", 1066.849, 115.000],
  ["M9", 1066.849, 121.000],
  ["M9", 1076.849, 159.000],
  ["M9", 1076.849, 165.000],
  ["M9", 1066.849, 159.000],
  ["M9", 1066.849, 165.000],
]
