5e008ff8acf654d11010469d821dfe673dadfdbccbde51bc1cb1dca936d7da61  boreray_kve/final.def
dc07e72f430cc8264123e4635a96de11e07c8b17cb51f3aa8020ed77fbf6186b  boreray_kve/final.gds
96f89cb685c8695d07c84b491299490b376712aac43d88e360d6b7d7fa47ec81  kve_slice/final.def
dfebc2dd2bb3a190b7cca468fb2776e061be29b1bbd0a1fc181ac839d13eb327  kve_slice/final.gds
