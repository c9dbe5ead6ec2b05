# csi_predictor_fast: the product's macro places, with the low word's state macro 1.922 um further east, the place
# on the 0.108 um grid nearest to the 1.944 um by which the grade's core is wider. The state pipeline lies on both
# sides of that macro, whose pins face west into the channel between the two state macros. Kept at the product's
# place, the macro left the extra width east of it, where the placer put 7,846 of the state pipeline's cells
# against the product's 6,575, and the global route after the tree ended with three M6 edges one track over at
# the macro's west face (run r19-4). Moved, it widens the channel to 37.9 um and leaves the east side the
# product's 39.7 um.
set outline_macros {
  {u_history.g_bank[0].u_bank.u_macro fakeram7_256x32 2.160 113.520 MY}
  {u_history.g_bank[1].u_bank.u_macro fakeram7_256x32 2.160 69.360 MY}
  {u_history.g_bank[2].u_bank.u_macro fakeram7_256x32 20.520 113.520 R0}
  {u_history.g_bank[3].u_bank.u_macro fakeram7_256x32 20.520 69.360 R0}
  {u_state.u_state_hi.u_macro fakeram7_256x256 38.880 71.520 MY}
  {u_state.u_state_lo.u_macro fakeram7_256x256 110.052 71.520 R0}
}
