f509ef25db18a986abf68d3f404075d886a884b6f2f33ddc335289885f602fb5  boreray_kve/final.def
1e8c4945b17c209b87dc904c60ce21fdedf5cf51c2bb6920e45a48f506e3ed5a  boreray_kve/final.gds
96f89cb685c8695d07c84b491299490b376712aac43d88e360d6b7d7fa47ec81  kve_slice/final.def
dfebc2dd2bb3a190b7cca468fb2776e061be29b1bbd0a1fc181ac839d13eb327  kve_slice/final.gds
