Tile placement and the scan enable
==================================

The tile was placed three times from the same scan netlist and floorplan
(core 90.72 um square, die 92.88 um, 47.6% at the start), 8 threads pinned
to CPUs 0 to 7, commits 912e703 to fbd1d42.

.. list-table::
   :header-rows: 1

   * - run
     - scan_en in the flow
     - global placement WNS / TNS (ps)
     - placement WNS / TNS (ps)
     - utilization
   * - T-A
     - held at 0 by case analysis
     - -36.9 / -7,570
     - -9.1 / -348.6
     - 48.5%
   * - T-B
     - free, timed at 1 ns
     - -228.0 / -158,860
     - -4.7 / -154.7
     - 48.7%
   * - T-C
     - free, bounded at 8 ns
     - -53.5 / -11,912
     - -2.6 / -12.1
     - 48.6%

In run T-A the case analysis left the scan enable net unbuffered. It drove
3,892 SE pins with an 18.7 ns slew, which shift mode cannot accept. Run T-B
freed the net so that repair buffered it, but then timed it against the
1 ns functional period, a requirement it does not have, and its global
placement was dominated by that net. Run T-C bounds ``scan_en`` by the
shift budget, 8 ns (the 10 ns shift period less the tester's 2 ns), in the
flow's copy of the constraints only. The sign-off SDCs keep the case
analysis of each mode.

The worst placed paths of T-C are all within 3 ps of zero::

    Startpoint: u_power.level_re[1][16]_reg
    Endpoint: u_power.power[30]_reg
                                 -2.6   slack (VIOLATED)

The three tightest groups are the square and sum of ``beam_power``, the
phase-selected 28-bit add with saturation of ``power_accumulator`` and the
bank select of the fine row stage. None needs an RTL change at placement,
and the clock tree will decide. No slew, capacitance or fanout limit was
broken, and the SLVT share is 0.2%.
