Fourteenth pass: the top's clock rebalance checked on its routes, a mend stage after the ECO
==========================================================================================

The top's thirteenth pass laid out the current RTL but read worse by sign-off than the eleventh
pass (the RTL before the mends) on setup, hold, port skew, slew and capacitance. Its record gave
two causes: the global route's clock rebalance moved a subtree onto a leaf where it arrived 93 ps
later than predicted, and the ECO's last route of every net follows its hold buffers and its
electrical repair. This pass mends both in the flow, with no RTL change, and lays the top out again
from its global route; the stages before it (synthesis to the tree's repair) and the partition are
the thirteenth pass's, unchanged. Runs of this record:

* **Rebalance trial**: the new rebalance session on the thirteenth pass's global route
  (``5_1_groute.odb``), by hand in a scratch folder, with the recipe's environment.
* **Mend trials** on the thirteenth pass's routed top (its ``5_window.odb`` as the stage's input),
  by hand in scratch folders.
* **Top, fourteenth pass**: ``make pnr-top`` at commit 4d0dae8 from the global route, restarted
  at the mend stage at commits 4a99d45, 7b37ced and 603405a (below).

@RESULTS@
