Base revision closed
====================

After signoff-2 the back end changed in three ways, each aimed at a failure that sign-off had shown:

* Every hold repair is followed by a slew and load repair, so the hold buffers on the store's row-long write-data nets are sized for their load (they had 458 ps and 420 ps of slew against 320 ps).
* Every input and output port that meets logic gets a buffer at the port, and the later repairs keep off that buffer and the port's net (``rst_n``, ``out_ready`` and ``scan_out[2]`` had lost theirs).
* A hold repair after detailed routing, on extracted parasitics, with a 5 ps margin (signoff-1 had a 0.9 ps hold miss at FF on a scan input).

Global placement also became routability-driven, and the setup margin at the tree and at global route is 15 ps.

The layout was then rebuilt from a clean clone of commit 8b7075d, which gave a DEF identical, byte for byte, to the one in the working build.
Sign-off ran on a copy of that layout (``-D layout=build/snap/base``), so that no other build could change it during the run.

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: 66729 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, SS, func (ps)
     - +25.8
     - +51.3
   * - Hold slack, worst corner (ps)
     - +12.5
     - +12.3
   * - Setup slack, shift (ns)
     - +2.53
     - +2.55
   * - Placed cells
     - 48,696
     - 48,926
   * - Utilization
     - 50.9%
     - 51.2%
   * - Static IR drop
     - 1.22%
     - 1.22% (7.7 mV)
   * - Power at the workload (mW)
     - 190.5
     - 190.6, of which 176.8 in the macros
   * - Slew and port-buffer misses
     - 4
     - 0

The clock reaches the registers 241 ps after the port with 35 ps of skew and 26.7 ps of slew at TT (signoff-3).

Not checked by sign-off and covered by the project's own checks on the same layout: pin positions against the reference, the Vt mix (9.3% SLVT), the floorplan rules and the M7 reservation, the four-state reset check and the scan shift simulation through all eight chains.
Not checked at all: the timing views and abstract in a top-level run, and DRC on the die's other 230 windows (the deck runs on 58 of 288).
Macro timing rests on typical-only views with a 10% derate, so slacks at macro pins are estimates.
