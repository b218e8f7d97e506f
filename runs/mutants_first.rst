First mutant run
================

Run: ``signoff run signoff/mtr_top.toml --only mutants -j 4`` at commit 34c3abd, 808 s.

::

    FAIL  mutants      1 of 2 items passed, 808 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Seven of the 30 mutants drawn over all modules and two of the 20 in control logic survived:

* ``ahb_slave``: the ERROR response for an access while core is in reset stuck off. The bench
  only accessed the core registers right after a core reset, where either outcome is allowed.
* ``epoch_sequencer``: ``sweep_active`` stuck at 1. EPOCH_STATUS[16] was never read between
  sweeps.
* ``prbs_generator`` of u_peer2: one lane's falling half stuck at 0. The bench checked the TX
  pattern only on some lanes.
* ``merge_array``: one bit of the merge step inverted. Debits and peer deltas touched too few
  meters for the TX deltas or the mirror check to show a merge on the wrong step.
* ``peer_registers`` of u_peer2: one bit of LAST_HEADER stuck at 1.
* ``delta_buffer``: the row permission compare of u_peer2 and ``sweep_started`` of u_peer3.
* ``rx_fifo``: one term of the Gray-to-binary conversion of the synchronized write pointer.
* ``merge_queue``: the tail select of a two-entry queue, which needs a nonzero peer sum on a bank
  loaded by debits, followed by a mirror check of that meter.

Each survivor gets a better test in the bench; the design is not changed for them. The mirror
check at the end of each run read only 16 to 25 meters, which is widened at the same time.
