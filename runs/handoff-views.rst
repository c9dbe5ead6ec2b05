Hand-off constraints that stand alone
=====================================

The hand-off constraints of sign-off 3 (``csi_predictor_func.sdc`` and ``csi_predictor_shift.sdc``) still sourced the sign-off command's SDC procedures from their install folder and called ``at_mean_arrival``, which the modem top level does not have. The view check now scans every file of the views for reads of other files (``source``, ``read_*``, includes, paths to /opt or to the repository) and checks every file that the integration notes list. On a copy of the sign-off 3 views it failed::

    miss: csi_predictor_func.sdc reads a file outside the views at line 30: source /opt/signoff/sdc.tcl
    miss: csi_predictor_shift.sdc reads a file outside the views at line 26: source /opt/signoff/sdc.tcl
    VIEWS FAIL: 21 faults in .../demo_release, first: missing or empty .../csi_predictor_feeds.toml

The other 19 faults name what the old views step did not write: the constraint files of each corner, the feed points, and the tables of port slacks and parasitic annotation.

``at_mean_arrival`` sets each port delay against the clock pin of the register nearest the mean clock arrival, and sign-off's timer counts a ``-max`` delay from that pin's late arrival and a ``-min`` delay from its early one. flow/views_sdc.tcl reads the committed constraints on the final netlist and SPEF, one mode and corner a session, and writes that reading as numbers, one file per mode and corner with the clock propagated. It runs in OpenROAD, because the router's own timer reads the reference pin of an output delay at its early arrival with reconvergence credit, which gave 146.6 ps of setup slack at ``out_valid`` at SS where OpenROAD gave 170.3 ps.

Mean clock arrival and the arrivals at the reference register, both modes (ps):

======  ============  ====================
corner  mean arrival  early / late
======  ============  ====================
SS      267.4         248.0 / 286.8
TT      198.9         184.9 / 213.0
FF      160.3         149.3 / 171.2
======  ============  ====================

Worst port slacks in the func mode on the final netlist and SPEF of sign-off 3 (ps), committed constraints / stand-alone files:

======  =================  =================  =================  =================
corner  input setup        input hold         output setup       output hold
======  =================  =================  =================  =================
SS      52.055 / 52.055    48.079 / 48.079    170.295 / 170.295  119.565 / 119.565
TT      188.347 / 188.347  23.863 / 23.863    289.788 / 289.787  76.506 / 76.506
FF      262.553 / 262.553  11.126 / 11.126    356.032 / 356.032  51.971 / 51.971
======  =================  =================  =================  =================

No port slack moved by more than 0.001 ps in either mode. The check went from VIEWS FAIL (21 faults) on the sign-off 3 views to VIEWS PASS on views rebuilt from the same layout. The Liberty views, timed with the budgets, drivers, loads and derates of each corner's file, came within 0.7 ps of the layout's slack at every port. Each checked item was also changed once in a copy of good views (an input delay moved by 1 ps, a sourcing file, a deleted SPEF net, a pin moved to M3, a wider LEF, a kit GDS, a feed point off its strap, the FF view under the SS name), and the check failed on each.

Not checked: sign-off itself does not read the hand-off files, and it extracts its own parasitics, so its choice of reference register may differ. The GDS is not scanned for file names (binary). Pin positions along an edge are not checked, only edge and layer. The Liberty views model the func mode only. The committed slacks are taken in the constraint step's own session, not again by the check.

From release 1.4 the view check reads the period from the functional constraints' ``create_clock`` instead of a fixed 1,111 ps (the figures are the period less each slack, so they did not depend on it). On the release 1.4 views, with a copy of the functional constraints that lacks the ``create_clock`` line, the check failed as it should: ``VIEWS FAIL: no create_clock period in /tmp/noclock_func.sdc``.
