# csi_predictor_tall: the east column, chosen over the north row (runs r18-1 and r18-2 in runs/runs.rst and the
# specification's section on the derivative). The history banks keep the product's 2 by 2 block at the north-west
# corner, at the product's distance below the north edge. The two state macros stand one above the other against
# the east edge, flush with the north edge and each other, both in R0 so that their pins face west, where the state
# pipeline lies along them and the MAC array between them and the history banks. At placement their state bus was
# 16,387 um against the north row's 20,530 um (half-perimeter), the whole global route 418,536 um against
# 434,080 um, and after the tree the insertion at SS 279.9 ps against 298.8 ps with a skew of 26.0 against 42.5 ps.
# The high word stands 0.192 um (four M4 tracks) below the low word: abutting, the low word's lowest pin (rd_out[0],
# 48 nm above its lower edge) could not be left on M4 without a short and a spacing violation against the high
# word's obstruction (run r18-3). The east edge keeps 13.25 um below the stack for the out_* pins. Every corner is
# on the 0.108 by 0.048 um grid.
set outline_macros {
  {u_history.g_bank[0].u_bank.u_macro fakeram7_256x32 2.160 141.600 MY}
  {u_history.g_bank[1].u_bank.u_macro fakeram7_256x32 2.160 97.440 MY}
  {u_history.g_bank[2].u_bank.u_macro fakeram7_256x32 20.520 141.600 R0}
  {u_history.g_bank[3].u_bank.u_macro fakeram7_256x32 20.520 97.440 R0}
  {u_state.u_state_hi.u_macro fakeram7_256x256 120.096 15.408 R0}
  {u_state.u_state_lo.u_macro fakeram7_256x256 120.096 99.600 R0}
}
