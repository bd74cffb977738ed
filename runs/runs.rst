====
Runs
====

One row a run that decided something, newest last. Slack is at SS (0.63 V,
100 C) with 5 % OCV and the specification's uncertainty; hold is at FF.
Overflow is the global route's total; router markers come from the router's
own check of the final layout. Area is standard-cell area without taps and
fill. Slack and hold are the flow's final figures. From run 8 on they are
timed with one corner loaded, as the sign-off times, and the records give
the sign-off's own. Every run is at the full size, and at ``LANES = 4``
except runs 23 to 26 and 29, the five-lane derivative ``fomalhaut_icp_l5``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 9 10 9 10 12

   * - Run
     - RTL
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - Markers
     - Area um2
     - Record
   * - 1
     - 77c3341
     - placement, no repair
     - -167.5
     - -13,869
     - not run
     - not run
     - not run
     - 12,599 (synthesis)
     - ``r01_trial_placement.rst``
   * - 2
     - 77c3341 to 36c32d7
     - global route
     - -27.6
     - -366.8
     - not run
     - 213
     - not run
     - 13,140
     - ``r02_first_global_route.rst``
   * - 3
     - 36c32d7
     - final (routed, filled, GDS)
     - +11.2
     - 0
     - +7.7
     - 0
     - 16
     - 13,988.5
     - ``r03_first_route.rst``
   * - 4
     - 36c32d7
     - final with ECO, whole sign-off
     - +9.3
     - 0
     - +6.9
     - 0
     - 0
     - 14,036.0
     - ``r04_supply_grid.rst``
   * - 5
     - 36c32d7
     - bench and mutant check, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r05_surviving_mutants.rst``
   * - 6
     - 36c32d7
     - final, whole sign-off
     - +25.4
     - 0
     - +6.3
     - 0
     - 0
     - 13,719.3
     - ``r06_outline.rst``
   * - 7
     - 36c32d7
     - release: whole sign-off from a fresh clone
     - +25.4
     - 0
     - +6.3
     - 0
     - 0
     - 13,719.3
     - ``r07_release.rst``
   * - 8
     - 36c32d7
     - 1.5 GHz grade at 666 ps, whole sign-off
     - +13.0
     - 0
     - +6.5
     - 0
     - 0
     - 13,815.4
     - ``r08_grade_1g5.rst``
   * - 9
     - 36c32d7
     - 1.41 GHz part with the shared flow, whole sign-off
     - +14.8
     - 0
     - +7.1
     - 0
     - 0
     - 13,977.0
     - ``r09_part_1g41.rst``
   * - 10
     - 36c32d7
     - release 1.1: both grades' whole sign-off from fresh clones
     - +13.0 and +14.8
     - 0
     - +6.5 and +7.1
     - 0
     - 0
     - 13,815.4 and 13,977.0
     - ``r10_release.rst``
   * - 11
     - 36c32d7
     - release 1.2, 1.41 GHz part with spare cells, whole sign-off
     - +16.8
     - 0
     - +7.8
     - 0
     - 0
     - 14,099.9
     - ``r11_spares.rst``
   * - 12
     - 36c32d7
     - release 1.2, 1.5 GHz grade with spare cells, whole sign-off
     - +4.5
     - 0
     - +6.4
     - 0
     - 0
     - 13,930.0
     - ``r11_spares.rst``
   * - 13
     - 36c32d7 with ``eco/flag.patch``
     - release 1.3, 1.41 GHz part patched in metal, whole sign-off
     - +16.8
     - 0
     - +7.8
     - 0
     - 0
     - 14,099.9
     - ``r13_flag.rst``
   * - 14
     - 36c32d7 with ``eco/flag.patch``
     - release 1.3, 1.5 GHz grade patched in metal, whole sign-off
     - +4.5
     - 0
     - +6.4
     - 0
     - 0
     - 13,930.0
     - ``r13_flag.rst``
   * - 15
     - 36c32d7 with ``eco/flag.patch``
     - release 1.3: both grades' whole sign-off from a fresh clone
     - +16.8 and +4.5
     - 0
     - +7.8 and +6.4
     - 0
     - 0
     - 14,099.9 and 13,930.0
     - ``r13_flag.rst``
   * - 16
     - 36c32d7 with the flag's patch
     - release 1.3 rebuilt, power group alone, both grades
     - 
     - 
     - 
     - 0
     - 0
     - 14,099.9 and 13,930.0
     - ``r16_power.rst``
   * - 17
     - 969a605
     - release 1.4 candidate, slack, power and ir groups, both grades
     - +13.7 and +13.2
     - 0
     - +7.4 and +6.4
     - 0
     - 0
     - 14,158.2 and 14,197.5
     - ``r16_power.rst``
   * - 18
     - e9e3a28
     - release 1.4 candidate, 1.41 GHz part, whole sign-off in a working build
     - +14.1
     - 0
     - +7.5
     - 0
     - 0
     - 14,090
     - ``r16_power.rst``
   * - 19
     - 8435fd0
     - release 1.4, 1.41 GHz part, whole sign-off from a fresh clone, SIGNOFF OPEN on the leakage goal
     - +11.4
     - 0
     - +7.6
     - 0
     - 0
     - 14,090.3
     - ``r19_release.rst``
   * - 20
     - 8435fd0
     - release 1.4, 1.5 GHz grade, whole sign-off from a fresh clone, SIGNOFF OPEN on the leakage goal
     - +9.9
     - 0
     - +6.8
     - 1 (listed)
     - 0
     - 14,043.5
     - ``r19_release.rst``
   * - 21
     - 8435fd0
     - release 1.5, 1.41 GHz part, LVT clock tree, whole sign-off from a fresh clone of 0230d47, SIGNOFF PASS
     - +24.9
     - 0
     - +7.6
     - 0
     - 0
     - 14,161.7
     - ``r21_release.rst``
   * - 22
     - 8435fd0
     - release 1.5, 1.5 GHz grade, LVT clock tree, whole sign-off from a fresh clone of 89adf7a, SIGNOFF PASS
     - +12.0
     - 0
     - +8.3
     - 0
     - 0
     - 14,172.0
     - ``r21_release.rst``
   * - 23
     - a9a9816
     - five-lane derivative, first full pass, whole sign-off, SIGNOFF FAIL on the mutant check alone
     - +16.4
     - 0
     - +6.0
     - 0
     - 0
     - 15,534.9
     - ``r23_l5_first_pass.rst``
   * - 24
     - a9a9816
     - five-lane derivative, with its extra bench, whole sign-off from a fresh clone of cf4894b, SIGNOFF PASS
     - +16.4
     - 0
     - +6.0
     - 0
     - 0
     - 15,534.9
     - ``r23_l5_first_pass.rst``
   * - 25
     - a9a9816
     - five-lane derivative with its own bench, clock gates moved before the tree, whole sign-off from a fresh clone of 47436b6, SIGNOFF PASS; the project checks stopped at the bench self-test, built at four lanes
     - +12.7
     - 0
     - +6.2
     - 0
     - 0
     - 15,549.9
     - ``r26_l5_release.rst``
   * - 26
     - a9a9816
     - release 1.6, the same from a fresh clone of d9e4153, SIGNOFF PASS and every project check passed
     - +12.7
     - 0
     - +6.2
     - 0
     - 0
     - 15,549.9
     - ``r26_l5_release.rst``
   * - 27
     - 8435fd0
     - 1.41 GHz part, release layout rebuilt from a fresh clone of 8772404, final DEF equal to its release manifest (``make base-check``)
     - +24.9
     - 0
     - +7.6
     - 0
     - 0
     - 14,161.7
     - ``r27_eco_base.rst``
   * - 28
     - 8435fd0
     - 1.5 GHz grade, release layout rebuilt from a fresh clone of 8772404, final DEF equal to its release manifest (``make base-check``)
     - +12.5
     - 0
     - +8.3
     - 0
     - 0
     - 14,172.0
     - ``r27_eco_base.rst``
   * - 29
     - a9a9816
     - five-lane derivative, release layout rebuilt from a fresh clone of 8772404, final DEF equal to its release manifest (``make base-check``)
     - +12.7
     - 0
     - +6.2
     - 0
     - 0
     - 15,549.9
     - ``r27_eco_base.rst``
