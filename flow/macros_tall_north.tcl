# csi_predictor_tall: the north row, weighed against the east column and not chosen (run r18-1 in runs/runs.rst);
# no build reads it. The history banks as in the product; the state macros against the north edge with pins
# facing each other, the west one mirrored at the product's x and the east one flush with the core's east edge.
set outline_macros {
  {u_history.g_bank[0].u_bank.u_macro fakeram7_256x32 2.160 141.600 MY}
  {u_history.g_bank[1].u_bank.u_macro fakeram7_256x32 2.160 97.440 MY}
  {u_history.g_bank[2].u_bank.u_macro fakeram7_256x32 20.520 141.600 R0}
  {u_history.g_bank[3].u_bank.u_macro fakeram7_256x32 20.520 97.440 R0}
  {u_state.u_state_hi.u_macro fakeram7_256x256 38.880 99.600 MY}
  {u_state.u_state_lo.u_macro fakeram7_256x256 120.096 99.600 R0}
}
