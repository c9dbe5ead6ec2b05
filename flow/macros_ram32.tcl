# csi_predictor_ram32: history banks as in the product, and the state memories' sixteen 256x32 slices in two rows of
# four mirrored pairs, each pair facing one 6.22 um pin channel. The low word's row stands below the north edge with its
# read pins low on the slices, and the high word's row stands on the south edge, flipped so that its read pins face
# north; the state pipeline and the MAC array lie between the rows. Pairs stand 0.172 um apart back to back, the least
# gap on the 0.108 um grid that keeps their M4 apart. Flipped slices sit 24 nm higher to keep their pins on the tracks.
set outline_macros {
  {u_history.g_bank[0].u_bank.u_macro fakeram7_256x32 2.160 113.520 MY}
  {u_history.g_bank[1].u_bank.u_macro fakeram7_256x32 2.160 69.360 MY}
  {u_history.g_bank[2].u_bank.u_macro fakeram7_256x32 20.520 113.520 R0}
  {u_history.g_bank[3].u_bank.u_macro fakeram7_256x32 20.520 69.360 R0}
  {u_state.u_state_lo.g_slice[0].u_macro fakeram7_256x32 38.880 113.520 MY}
  {u_state.u_state_lo.g_slice[1].u_macro fakeram7_256x32 53.460 113.520 R0}
  {u_state.u_state_lo.g_slice[2].u_macro fakeram7_256x32 61.992 113.520 MY}
  {u_state.u_state_lo.g_slice[3].u_macro fakeram7_256x32 76.572 113.520 R0}
  {u_state.u_state_lo.g_slice[4].u_macro fakeram7_256x32 85.104 113.520 MY}
  {u_state.u_state_lo.g_slice[5].u_macro fakeram7_256x32 99.684 113.520 R0}
  {u_state.u_state_lo.g_slice[6].u_macro fakeram7_256x32 108.216 113.520 MY}
  {u_state.u_state_lo.g_slice[7].u_macro fakeram7_256x32 122.796 113.520 R0}
  {u_state.u_state_hi.g_slice[0].u_macro fakeram7_256x32 38.880 2.184 R180}
  {u_state.u_state_hi.g_slice[1].u_macro fakeram7_256x32 53.460 2.184 MX}
  {u_state.u_state_hi.g_slice[2].u_macro fakeram7_256x32 61.992 2.184 R180}
  {u_state.u_state_hi.g_slice[3].u_macro fakeram7_256x32 76.572 2.184 MX}
  {u_state.u_state_hi.g_slice[4].u_macro fakeram7_256x32 85.104 2.184 R180}
  {u_state.u_state_hi.g_slice[5].u_macro fakeram7_256x32 99.684 2.184 MX}
  {u_state.u_state_hi.g_slice[6].u_macro fakeram7_256x32 108.216 2.184 R180}
  {u_state.u_state_hi.g_slice[7].u_macro fakeram7_256x32 122.796 2.184 MX}
}
