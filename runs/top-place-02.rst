Top to global placement with a flow budget for scan_en
=====================================================

The first top placement (top-place-01) timed ``scan_en`` at the functional
period with the stream's input budget of 470 ps, and its paths to the far
banks failed by up to 266.5 ps. ``scan_en`` is held at 0 in ``func`` and
switches only in ``shift``, where the period is 10 ns and the tester budget
3.0 ns. The flow SDC (no ``SIGNOFF_MODE``) now gives ``scan_en`` an input
delay of 0 from the clock edge, so its paths stay timed and repaired at
the functional period without asking the far banks for a functional-rate
scan enable. Sign-off's modes are unchanged.

The run repeated top-place-01 with only that change: same bank views (from
the bank's global-placement database), 4 threads, 3_3_place_gp in 620 s.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-01
     - top-place-02
   * - worst setup slack, slow corner, all paths
     - -266.5 ps (``scan_en``)
     - +117.7 ps (``s_axis_tvalid`` to ``u_config/u_core_side/load_req``)
   * - worst setup slack, functional paths
     - +123.8 ps
     - +117.7 ps
   * - TNS, slow corner
     - -815 ps
     - 0
   * - worst hold slack, fast corner
     - +4.1 ps
     - +5.1 ps
   * - standard cells without taps
     - 17,579 (synthesis)
     - 19,413 (placed)
   * - SLVT share after the swap
     - 0.0%
     - 0.0%

From ``make top-report`` (build/topflow/report/entries4096/summary.txt)::

    setup WNS slow 117.7 ps
    setup TNS slow 0.0 ps
    hold WNS fast 5.1 ps
    worst setup slack not from scan_en 117.7 ps

The worst bank port slack is +738.5 ps (``u_bank_h1`` feedthrough inputs).
Not run: clock tree, routing and any sign-off timing of this placement.
