Sign-off 5, passed but not released
===================================

``make signoff`` ran at commit 173a2fe with an empty build folder, after the fix for sign-off 4's RTL check. It gave SIGNOFF OPEN with 29 checks passed, both goals met and only the mutant score open (25 of 30), and every project check and the view check passed. The figures equal sign-off 3's and are listed in release-1.0.rst, which repeats them. The summary lines are in signoff-5.txt.

The commit was not released, because the project's tests failed on it in CI. Two of the new assertions, that every finished sum narrows by at most 30 and that the reciprocal's sr never exceeds the exponent that formed G, sat inside ``mac_unit`` and ``reciprocal``. Those units accept any shift up to 47 and any exponent up to 31, and their own unit tests drive that whole range, so the assertions fired there::

    tb_mac_unit: PASS, 4000 sums
    tb_reciprocal: PASS, 4000 results
    missed: mac_unit reciprocal

The claims hold only for the operands that the MAC array gives, so commit 22adb55 moved both checks into ``mac_array``: a unit's shift at the last term of each sum, and ``recip_sr`` against the exponent presented 10 cycles before the reciprocal is done. The unit tests then passed, the twelve runs passed, and both checks still fired on copies of the RTL with the Sw offset raised to 56 (``unit 0 narrows a sum by 31, above 30``) and with sr forced to 31 (``sr 31 above the exponent 25``). ``make signoff`` does not run the project's tests, which is why the whole sign-off passed on this commit.
