signoff-3: release 1.1 candidate, top setup missed
==================================================

Run signoff-3 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``8a6f2ac`` with an empty build folder. It carried every change of
release 1.1: spare cells at both levels, the partition's views with bounded
input edges and the 0.6 ns ceiling, the top's views per mode from flat
timing, the sign-off RC corners in the top's repairs and in the flat
scripts, and the hand-off SDC with its check. Two earlier starts at
``7dea1f5`` and ``c7f3e32`` were stopped within minutes, when checks run on
the main build showed a tap edge figure and the views' bad case failing on
the new corners.

The partition gave SIGNOFF PASS (28 passed). The top failed one item:

.. code-block:: none

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.39241 ns (at least 0),
         s_axi_awaddr[11] to u_regs.request_column[4]$_DFFE_PN0P_/D;
         12 of 3569 endpoints miss, by 2.888 ns in all

Flat timing (``make measure-flat``) failed on the same paths (-0.392 ns,
func at slow) and passed in every other mode and corner. Release 1.1 is
therefore not signed off, and release 1.0 stays the signed-off build.

Cause
-----

The path runs from an AXI4-Lite address input through a ``sg13g2_nor4_2``
that drives 0.12 pF over 1.36 ns and a ``sg13g2_buf_1`` that drives 0.16 pF,
with two ``sg13g2_dlygate4sd3_1`` hold cells (0.61 and 0.67 ns). In run
signoff-2 this group was the top's worst at +0.302 ns.

The flow constraints leave ``scan_en`` free, so that hold repair covers the
shift paths. Its setup paths into every scan enable pin and into the
partitions' ``scan_en`` pins, which sign-off never times, were the flow's
1,314 worst endpoints after global routing (WNS -2.369 ns). With the
partition's ``scan_en`` arc now written at the 0.6 ns edge ceiling and the
wires at the slow corner's capacitance, the repair could not close them and
stopped on ``u_part2/scan_en``:

.. code-block:: none

   [INFO RSZ-0094] Found 1314 endpoints with setup violations.
        61* | ... |   -1.635 |  -100.7 |  -544.7 |   1314 | u_part2/scan_en
   [WARNING RSZ-0062] Unable to repair all setup violations.

It never reached the AXI4-Lite paths, while the fast corner's lower
capacitance added hold cells on them (149 after the tree and 81 after global
routing).

Fix, not yet run
----------------

Commit ``5e1db44`` takes the setup paths from ``scan_en`` out of the flow
constraints only (``set_false_path -setup -from [get_ports scan_en]``). The
sign-off constraints hold ``scan_en`` constant in both modes, so nothing that
sign-off times changes. On the top of run views-2 the flow's worst setup at
slow moved from -1.49 ns to -0.02 ns with it. A build of the top through global routing with the fix (run
fix-grt-1, in the main checkout at ``5e1db44``, with the partition of run
views-2) then repaired the same AXI4-Lite paths:

.. code-block:: none

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
        0* | ... |   -0.410 | ... |     11 | u_regs.request_column\[7\]$_DFFE_PN0P_/D
        5* | ... |    0.256 | ... |     11 | u_regs.request_column\[7\]$_DFFE_PN0P_/D

Its setup slack at global routing is +0.256 ns and hold +0.099 ns in the
flow's own timing. That build was not routed or signed off.

Results of the run
------------------

Every figure of the README's table against release 1.0 (run signoff-2).
Changes of more than 2% or 20 ps are explained below the table.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - partition setup, slow
     - +0.701 ns
     - +0.681 ns
   * - partition hold, fast
     - +0.022 ns
     - +0.021 ns
   * - top setup, slow
     - +0.302 ns
     - -0.392 ns
   * - top hold, fast, func and shift
     - +0.060 and +0.035 ns
     - +0.085 and +0.084 ns
   * - partition cell area, final
     - 230,365 um2
     - 234,938 um2
   * - top cell area, final
     - 164,132 um2
     - 165,520 um2
   * - cells synthesized, partition and top
     - 10,763 and 4,338
     - 10,763 and 4,338
   * - IR drop, partition and top
     - 0.033% and 0.091%
     - 0.030% and 0.094%
   * - power, partition and top
     - 2.921 and 26.57 mW
     - 2.920 and 26.51 mW
   * - coverage and mutants
     - as listed in the README
     - unchanged
   * - DRC, LVS, antenna
     - clean (top DRC 1,735 s)
     - clean (top DRC 2,006 s)
   * - core insertion delay, slow and fast
     - 3.883 and 1.767 ns
     - 4.054 and 1.737 ns
   * - core skew in each partition, slow and fast
     - 0.308 and 0.173 ns
     - 0.348 and 0.192 ns
   * - core skew block-wide, slow and fast
     - 0.337 and 0.183 ns
     - 0.466 and 0.221 ns
   * - tap arrivals, slow
     - 2.177 to 2.189 ns (spread 0.012)
     - 2.197 to 2.235 ns (spread 0.038)
   * - tap arrivals, fast
     - 0.964 to 0.971 ns (spread 0.007)
     - 0.914 to 0.929 ns (spread 0.015)
   * - flat timing, setup and hold
     - +0.491 and +0.024 ns
     - -0.392 and +0.022 ns
   * - idle power
     - 11.5%
     - 11.5% (14.41 mW idle)

- Top setup and flat setup: the AXI4-Lite miss above.
- Top hold: the repairs now see the fast corner's lower capacitance, as
  sign-off does, and added their hold cells against it.
- Partition setup (-20 ps): the spares moved the placement. Run spares-2,
  with the same partition flow, read +0.681 ns as well.
- Partition cell area (+2.0%): the 182 spares and their ties take 4,064 um2
  (floorplan notes).
- Insertion delay at slow (+4.4%): the clock figures now read the slow
  corner's capacitance, 12% above nominal, as sign-off does. The same build
  read on nominal wires was not measured.
- Skew inside a partition (+40 ps at slow, +19 ps at fast): the partition's
  own skew (``measure-clock-part``) is 0.341 ns at slow, against 0.333 ns in
  run spares-2 and 0.308 ns before the spares, and the rest comes from the
  corner's capacitance.
- Block-wide skew (+129 ps at slow, +38 ps at fast) and tap spread (+26 ps at
  slow): the taps of ``u_part2`` and ``u_part3`` now arrive 35 ps before
  those of ``u_part0`` and ``u_part1``, and the top's own registers spread
  over 0.342 ns. The cause was not traced in this run. Both stay well inside
  their limits (0.8 and 0.2 ns).
- Tap arrivals at fast (-50 ps): the fast corner's capacitance is now 12%
  below nominal.
- Top DRC time (+16%): the run shared the machine with a build of the top in
  the main checkout.

Project checks
--------------

In the run: the floorplan check and both spare counts, scan shift of both
levels (2 and 8 chains, 1,501 and 7,454 flops), the four-state reset check on
the RTL and the final netlists, and the clock figures passed, and flat timing
failed as above. Idle power is 11.5% of full load (14.41 mW idle, typical
corner). The run then wrote the hand-off files, and the hand-off SDC check,
the view checks and the pin edge check passed, as did the bad cases of all
three. The run ended with ``make signoff: FAIL: measure-flat crb_top``.

Beside the run, in its clone and on its final databases, with folders of
their own:

- ``make measure-part-pins measure-views-check``: every partition pin edge
  inside the views' bounds at all three corners, and every view within
  30 ps of flat timing, pessimistic beyond 10 ps but for the open row of the
  partition's earliest outputs (0.019, 0.015 and 0.012 ns):

  .. list-table:: View minus flat timing in ns, worst bit of each class, run signoff-3
     :header-rows: 1
  
     * - view
       - output max
       - output min
       - input setup
       - input hold
       - verdict
     * - ``crb_part``, slow
       - -0.003
       - 0.019 (open)
       - 0.000
       - 0.000
       - pass
     * - ``crb_part``, typical
       - -0.003
       - 0.015 (open)
       - 0.000
       - 0.000
       - pass
     * - ``crb_part``, fast
       - -0.002
       - 0.012 (open)
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` func, slow
       - -0.004
       - 0.004
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` func, typical
       - -0.004
       - -0.002
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` func, fast
       - -0.005
       - -0.004
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` shift, slow
       - -0.004
       - 0.004
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` shift, typical
       - -0.004
       - -0.002
       - 0.000
       - 0.000
       - pass
     * - ``crb_top`` shift, fast
       - -0.005
       - -0.004
       - 0.000
       - 0.000
       - pass

- ``make handoff handoff-sdc-check``: every path group of both levels, both
  modes and all three corners agrees with the sign-off run to 0.1 ps
  (``HANDOFF SDC CHECK PASS``), the top's failing setup at slow included.


