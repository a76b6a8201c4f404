ECO revision: page filter
=========================

The ECO revision is the final revision with ``eco/page_filter.patch`` applied after ``eco/rsrp.patch``, in ``build/final_eco`` (``make final-eco-rtl``).
It adds the page and page filter enable to ``RSRP_CFG`` (Interface document, section "Page filter (ECO revision)") and reads ``ID`` as 0x534C0003.
Its configuration is ``signoff/sloc_final_eco.toml``.

Bench
-----

The ECO revision's bench runs every case of the final revision, generated again for the ECO revision into ``tests/cases_eco`` (they differ from ``tests/cases_final`` only in the ``ID`` reads), and one new case, ``pagefilter``.
The model, the cases and the tests were written from the Interface document and not from the patch.

``pagefilter`` maps peers 0 to 3 in both pages and runs the same traffic three times: symbols 0 and 1 are captured, stored symbol 1 is drained with one page, ``SLOT_START`` comes while the drain runs, and live symbols of the next slot pass with the other page between the drain's bursts.
The mask holds a DMRS symbol of both streams each time.

* Filter on page 1, drain with page 0: the reads after the drain must hold the live page-1 bins only. Two refused settings with comb 3 (one with the filter off, one with page 0) come first and must change nothing. An ``RSRP_READ`` of peer 2 during the drain must hold the bins of live symbol 1 only.
* Filter off with the page bit set: both pages are measured.
* Filter on page 1, drain with page 1 against live page 0: only the drained bins count.
* Filter on page 0 with a live symbol of each page: only page 0 counts.
* Filter on page 1, then a reset and a new mask without the filter: both pages are measured again.

The case takes 32,014 cycles (0.2 s in the simulator), reads no register, and every one of its 21 ``RSRP_DATA`` responses is certain in the model.
The generator stops if one is not.
Note that the reset's clearing of the page and filter cannot be seen at the ports, because reset also clears the mask and every accepted ``RSRP_CFG`` writes all four fields.

Failing case on the final revision (final-pagefilter)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``pagefilter`` once on the final revision's RTL, with a copy of the final configuration whose design file (a copy of ``build/final/design.json``) lists only that run.
Both copies lie in a scratch folder under ``build/``, here ``$SCRATCH``:

::

    signoff run $SCRATCH/final_pagefilter.toml --only design,bench -j 4 --out $SCRATCH/final-pagefilter

It fails with 13 ``RSRP_DATA`` mismatches, every one in a part with the filter on; the filter-off and reset parts pass.
The first eight of them:

::

    ERROR cycle 6196: response mismatch: got data 001c8010c06f55d, expected code 4 idx 2 sym 0 data 00138009c2ddfef
    ERROR cycle 11014: response mismatch: got data 003840f390b4362, expected code 4 idx 0 sym 0 data 002580e586b6f1a
    ERROR cycle 11016: response mismatch: got data 0036c0ebaebf1d5, expected code 4 idx 1 sym 0 data 002400ddb4f4a39
    ERROR cycle 11018: response mismatch: got data 001d40fd6c4e810, expected code 4 idx 2 sym 0 data 001380f5b5c647c
    ERROR cycle 11020: response mismatch: got data 002f40c615db08d, expected code 4 idx 3 sym 0 data 001e00b9703b942
    ERROR cycle 26782: response mismatch: got data 001c215c5cc58b5, expected code 4 idx 0 sym 0 data 00096037eab4798
    ERROR cycle 26784: response mismatch: got data 001bc16bd137a0d, expected code 4 idx 1 sym 0 data 0009003a79a576b
    ERROR cycle 26786: response mismatch: got data 001c8190c49c489, expected code 4 idx 2 sym 0 data 0009c0438c45f0b
    ... 13 errors in all
    BENCH FAIL

The count is in data bits [55:40].
At cycle 11014 peer 0 reads 900 bins where 600 live page-1 bins are expected, so the 300 bins of peer 0 in drained symbol 1 (page 0) went into the same sum.
The read during the drain (cycle 6196) holds 456 bins against 312, that is the 144 bins of peer 2 that had been drained by then.
This is the mixed reading that the final revision gives, and the ECO revision passes the same case.

ECO revision's bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs eco-bench (``--only lock,design,bench``) and eco-full (``--only lock,design,bench,coverage,mutants``) on ``signoff/sloc_final_eco.toml``, against final-full on ``signoff/sloc_final.toml``, all at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (final-full)
     - ECO (eco-bench, eco-full)
   * - Bench runs passed
     - 12 of 12
     - 13 of 13
   * - Design check
     - pass
     - fail, 13 runs (at most 12)
   * - Lines covered
     - 665 of 668 (99.6%)
     - 669 of 672 (99.6%)
   * - Branches covered
     - 249 of 251 (99.2%)
     - 249 of 251 (99.2%)
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20 (1 proved equivalent, 1 set aside)
     - 20 of 20 (1 proved equivalent, 1 set aside)

Every bench run passes on the ECO RTL, but the design check fails:

::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)

The sign-off allows twelve bench runs, and the ECO revision's design file lists the eleven base runs, ``rsrp`` and ``pagefilter``.
This stays open until the ECO revision's runs are brought back to twelve.

The lines and branches left uncovered are the same in both revisions: the saturation of the 16-bit counters (``sloc_counter``) and the default arm of the comb decode, which a refused comb 3 never reaches.
The ECO revision adds four covered lines and no branch.

The default draw lands on the same places in both revisions, and its one survivor is the final revision's known one, ``u_cfg.buf_state[0]`` stuck at 0 in the drain's state select, which no input reaches because a drain command in that state is refused.
No mutant of that draw lies in the page filter's logic, because the draw is spread over the whole design.
We therefore drew three more sets on the ECO revision (``--only mutants --seed 1`` to ``3``, runs eco-mutants-seed1 to eco-mutants-seed3).
Two mutants landed in the page filter's verdict, and ``pagefilter`` caught both:

::

    18,all,caught,"test=pagefilter,cases=cases_eco","... sloc_peer.sv:224: '~rsrp_filter' stuck at 0, in the logic of u_peer.page_hit"
    109,control,caught,"test=pagefilter,cases=cases_eco","... sloc_peer.sv:224: u_peer.rsrp_page inverted in 'r3_page == rsrp_page', in the logic of u_peer.page_hit"

The mutants that these draws put in the shared ``RSRP_CFG`` write enable, its reset and the comb-3 refusal were caught as well, most of them by ``pagefilter``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - seed 1
     - 27 of 30
     - 19 of 20
     - macro block at reset (``sloc.sv``), ``u_rsrp`` read of a peer whose update is in flight, stored symbol number bit 2, a store macro's chip enable
   * - seed 2
     - 28 of 30
     - 19 of 20
     - macro block at reset, peer-table chip enable, a store macro's chip enable
   * - seed 3
     - 27 of 30
     - 17 of 20
     - peer-table, sine-table and store chip enables, the drain's hold while a symbol is open, the live queue's bypass and full test in egress

Every survivor of these draws lies in logic that the final revision already has, and none in the page filter.
They pass every bar, and we leave them to the Mutants record.
