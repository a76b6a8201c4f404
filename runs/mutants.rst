Mutants
=======

The first mutation run (sign-off ``mutants``, draw of seed 0) passed its bars with five survivors.
Three of them showed real gaps in the cases, and each got a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Gap
     - New test
   * - ``u_cfg.u_count_live_dropped.count[6]`` stuck at 0
     - no run dropped 64 live bins before reading ``LIVE_DROPPED``
     - ``backpressure``: a 120-cycle stall drops 125 live bins, then the counter is read
   * - ``u_lane1.u_norm_re.fmask[10]`` stuck at 0
     - not every shift was used on antenna 1
     - ``saturation``: every shift from 7 to 37 on both antennas, both signs, live and drained
   * - ``block`` stuck at 0 (macro enables not forced low)
     - no run raised ``test_mode``
     - ``testmode``: table writes in test mode must have no effect after the exit sequence

Each new test was seen to catch its mutant by rerunning the mutant's command.

Survivors of the base run signoff-3 (93% of the general draw and 90% of the control draw caught):

* ``sloc_clock_gate`` test enable stuck at 1 on one gate: the gate then passes every edge, and its registers load what they already hold, so only power changes.
* ``u_cfg.buf_state[0]`` stuck at 0 in the drain's state select: it would change only the draining state, and a drain command in that state is refused anyway, so no input reaches it.
* ``u_taps.valid9`` stuck at 1: an earlier run proved that it changes no output.
* ``u_taps.busy`` without three of its valid terms: ``busy`` enables the clock gate of the window's valid bits, so without those terms a burst of one or two bins stops in the window until the next bin arrives. Every run had longer bursts. ``protocol`` now cuts a live symbol after one bin and another after two, each followed by 40 idle cycles; on a copy of the RTL with this mutant the lone bin leaves 52 cycles after it arrived and the run fails, while the RTL passes.

The first three are not functional gaps that a stimulus can show. The RTL was not changed for any of them.
The final revision's run (final-1) caught 97% and 95%.

After the new ``protocol`` case, the base run signoff-4 (commit dd42cda) caught 93% of the general draw and 95% of the control draw; the ``busy`` mutant is caught, and the first three survivors remain.
The final revision's run final-2 caught 97% and 100%.

Low-power version
-----------------

The low-power version's whole sign-off sloc-lp (commit e919c37, the base's bench on the ``lp`` RTL) caught 26 of 30 in the general draw and 19 of 20 in the control draw, both over their bars.
Besides the base's three survivors it keeps two that come from the gated memory clocks:

* ``u_store.g_buf[1].g_macro[2].u_sram_a0.u_gate.enable`` stuck at 1 at the clock gate: that store memory is then clocked on every edge, as in the base, and only power changes. The sign-off's proof that it changes no output did not finish within its time.
* ``block`` stuck at 0 at ``u_store.g_buf[0].g_macro[0].u_sram_a0``: in test mode the memory's gate is closed, so no write reaches it, which is what ``testmode`` catches for the tables in the base.
  By our reading of the store's RTL, in reset the memory can take one access at the first edge, into a buffer that the reset has freed and that the next capture writes from its first word before any drain reads it.

No stimulus at the ports shows either of them, and the bench may not look inside the block.
The scan exit test, which does look at each memory's pins on the routed netlist, checks that no memory is written in test mode or at an exit, but it is not one of the sign-off's benches.

Low-power received-power revision
---------------------------------

The whole sign-off sloc-final-lp (commit 154fd68, the ECO revision's cases on the ``final-lp`` RTL) caught 27 of 30 in the general draw and 19 of 20 in the control draw.
Its four survivors are of kinds seen before: the gate enable of ``u_store.g_buf[1].g_macro[2].u_sram_a0`` stuck at 1 and ``block`` stuck at 0 at ``u_store.g_buf[0].g_macro[0].u_sram_a0``, as in the low-power version, and ``u_cfg.buf_state[0]`` stuck at 0 in the drain's state select and ``u_taps.valid9`` stuck at 1, as in the base.
No stimulus at the ports shows any of them, for the reasons given above, and the RTL was not changed for them.

In release-9 the final and ECO revisions' control draws kept ``u_taps.valid9`` stuck at 1 as a survivor (19 of 20), where release-8's sign-off had set the same mutant aside by rule and redrawn it (20 of 20).
It is the base's known survivor, and the RTL of both revisions is unchanged.

Release 1.7
-----------

Run release-12's draws, on the RTL with the store's drain fix and the new ``drain_restop`` case in the base's bench, kept the survivors of release 1.6 in kind and number: three in the base and the fast grade (the clock gate's test enable at 1, ``u_cfg.buf_state[0]`` stuck at 0, ``u_taps.valid9`` stuck at 1), two in the final and ECO revisions (``buf_state[0]`` and ``valid9``), five in the low-power version and four in ``final-lp`` (the base's kinds and the two of the gated memory clocks).
No stimulus at the ports shows any of them, and the RTL was not changed for them.
