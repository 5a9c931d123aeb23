Bank run 8: the new budgets, hold in the ECO stage, the touch-up stage
======================================================================

The bank was built from an empty work folder (``make bank-final``, 8 then
12 threads) with the budgets of 10de9ae (doc/plan.rst, Bank port budgets):
``rst_n`` 740 ps and ``scan_in`` 900 ps in, 60 ps output hold on every drain
and feedthrough output, and a false path to ``scan_out`` in func. Run 7
stays in ``build/keep`` for comparison. The flow from synthesis to the
finish took 2 h 22 min.

Run 8: output hold short by 0.8 ps
----------------------------------

``signoff run`` passed placement, grid, structure, design, lvs, macros,
equiv, routing, parasitics and electrical, and failed one check::

    FAIL  slack        34 of 36 items passed, 1091 s
            fail output_hold/func/FF: -0.00084 ns (at least 0), ft_sc_in[254] to ft_sc_out[254]; 2 of 390 endpoints miss, by 0.001099 ns in all

The run was stopped there, before drc and the benches, since the database
was about to change. A feedthrough now has to take at least 68 ps at the
fast corner (60 ps of hold budget and 8 ps of uncertainty) and at most
260 ps at the slow one. The tree's repair gave it its hold buffers with a
10 ps margin, but the ECO stage did no hold repair and routed every net
again, and the routed wires took the last picosecond.

Run 8b: hold repair in the ECO stage
------------------------------------

``bank_eco.tcl`` now repairs hold after setup, on the extracted routed
wires, to the flow's 10 ps margin. It inserted 66 hold buffers for 98
endpoints and the router reached 0 violations in 44 min, but its own
extraction afterwards read::

    worst slack max 0.25
    worst slack min -0.74

The full route after the repair moved another feedthrough
(``ft_sc_in[61]`` to ``ft_sc_out[61]``) by 11 ps. Over the 357 used
feedthrough bits the setup and hold slacks add up to 69 ps at least
(``tests/budgets/bank_ports.tcl``), so the window is there, but any repair
followed by a full route shifts it by up to about 10 ps either way.

Run 8c: touch-up stage
----------------------

``flow/scripts/bank_touch.tcl`` (``make bank-touch``, part of
``bank-final``) reads the ECO stage's database and its own extraction,
gives each endpoint short of 2 ps of hold slack a buffer next to it, and
routes again only the nets that buffer cuts, with every other wire kept.
``repair_timing`` stops on parasitics read from a SPEF (EST-0104), and an
extraction in the session would drop the router's patch shapes, so the
stage places its buffers itself. The margin is small because each buffer
costs about 25 ps of setup at the slow corner::

    bank_touch: round 0, 1 endpoints below 2 ps
    bank_touch: ft_sc_out[61] at -0.74 ps, buffer at (151.09, 50.96)
    bank_touch: 1 cells added, 2 nets routed again

The router still visits the whole bank in each iteration; it went from 9
violations to 0 in six iterations (5 min 37 s on 12 threads). Its
extraction afterwards read setup +0.25 ps and hold +5.33 ps.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - router
   * - 8, flow's extraction after the ECO stage
     - +10.17
     - -0.84 (sign-off, fast)
     - 0
   * - 8b, after the ECO stage with hold repair
     - +0.25
     - -0.74
     - 0
   * - 8c, after the touch-up stage
     - +0.25
     - +5.33
     - 0

Sign-off of run 8c
------------------

The first whole run failed only ``record``: the bank SDC now has two
exceptions (the false path to ``scan_out`` in func is the new one) and
one endpoint excepted, where runs/signoff.csv had one and none. A second whole run with ``--record`` wrote the new figures::

    SIGNOFF PASS gsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8c
   * - setup slack, func SS
     - +19.8 ps
     - +0.2 ps
   * - hold slack, FF
     - +7.3 ps
     - +5.3 ps
   * - cell area
     - 2,142 um2
     - 2,166 um2
   * - power
     - 35.0 mW
     - 35.0 mW
   * - IR drop
     - 0.33%
     - 0.37%
   * - die area (goal at most 12,000 um2)
     - 11,904 um2
     - 11,904 um2

The setup slack fell from +19.8 to +0.2 ps because the new output hold
budget adds delay to every feedthrough, whose setup budget is unchanged.
The worst path is a feedthrough (``ft_sc_in[33]`` to ``ft_sc_out[33]``,
+0.2 ps at SS at sign-off), and the worst hold path too (``ft_dr_in[4]`` to
``ft_dr_out[4]``, +5.3 ps at FF). The mutant draw left two survivors
in the bank, listed in doc/test_plan.rst.
