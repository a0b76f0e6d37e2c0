=======================
Cloquet-PEC run records
=======================

1. Table of runs
================

Every run that decided something is listed in the table below, with a record
of its own in this folder. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty, ideal clocks before the clock tree,
and macro timing from typical-only views, so every slack is an estimate.
Hold is at the fast corner and was not repaired before the clock tree. A
dash means that the stage did not measure the figure. The DRC count of runs
006 and 007 is the detailed router's marker count when the run stopped
(after its first and second iteration); neither run finished. From run
008 on, the DRC count is the detailed router's final marker count, and the
sign-off rows give sign-off's own extracted timing at SS and FF and its
Liberty cell area.

====  ===============  =====================  ========  ========  ========  ========  =====  ===========  ======================
Run   Level            Stage reached          WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Record
====  ===============  =====================  ========  ========  ========  ========  =====  ===========  ======================
001   ``pec_lane``     detailed placement     +110.1    0         -15.0     \-        \-     10,997 core  001_lane_place.rst
002   ``pec_history``  detailed placement     +94.6     0         -12.2     \-        \-     16,104 core  002_history_place.rst
                       (TAPS 5)
003   all levels       testbench, mutants     \-        \-        \-        \-        \-     \-           003_mutant_baseline.rst
004   ``pec_history``  detailed placement     +148.0    0         -9.8      \-        \-     9,872 core   004_history_place_taps3.rst
                       (TAPS 3)
005   ``pec_top``      detailed placement     -11.0     -80.9     +1.6      \-        \-     125,846 die  005_top_place.rst
006   ``pec_lane``     global route           +67.5     0         +5.0      0         8,518  5,183 cells  006_lane_cts_route.rst
007   ``pec_history``  global route           +100.2    0         +5.0      0         5,633  5,579 cells  007_history_cts_route.rst
008   ``pec_lane``     GDS                    +75.7     0         -2.0      0         0      5,181 cells  008_lane_route.rst
009   ``pec_lane``     sign-off (FAIL)        +72.4     0         -2.0      0         0      3,174 cells  009_partition_signoff_first.rst
009   ``pec_history``  sign-off (FAIL)        +95.1     0         -1.8      0         0      4,413 cells  009_partition_signoff_first.rst
010   ``pec_lane``     sign-off (FAIL)        +63.5     0         -2.6      0         0      3,221 cells  010_partitions_second_pass.rst
010   ``pec_lane``     sign-off after fix     +63.5     0         +2.7      0         0      3,223 cells  010_partitions_second_pass.rst
                       (open: ir)
010   ``pec_history``  sign-off (FAIL)        +74.5     0         +7.8      0         0      4,472 cells  010_partitions_second_pass.rst
011   ``pec_top``      global route           -154.0    -3,538    +2.9      0         \-     \-           011_top_cts_grt.rst
                       (run 2 of 4)
012   ``pec_lane``     sign-off, pass 3       +64.7     0         +5.8      0         0      3,212 cells  012_partitions_drop.rst
                       (FAIL: electrical)
012   ``pec_lane``     sign-off after fix     +64.5     0         +6.7      0         0      3,212 cells  012_partitions_drop.rst
                       (PASS)
012   ``pec_history``  sign-off, pass 3       +71.8     0         +6.0      0         0      4,460 cells  012_partitions_drop.rst
                       (PASS)
013   ``pec_top``      global route, trial    \-        \-        \-        0         \-     \-           013_top_route.rst
                       C2
013   ``pec_top``      sign-off (FAIL,        -735.9    -47,160   -300.8    0         0      \-           013_top_route.rst
                       stopped in DRC)
014   ``pec_top``      global route, trial    -60.6     -550      -53.0     0         \-     \-           014_top_clock_layers.rst
                       C, no repair
014   ``pec_top``      global route and       +11.7     0         +10.1     0         \-     \-           014_top_clock_layers.rst
                       repair
014   ``pec_top``      sign-off (FAIL)        +9.7      0         -27.4     0         0      5,066 cells  014_top_clock_layers.rst
014   ``pec_top``      sign-off after fix     -91.3     -854      -1.6      0         \-     \-           014_top_clock_layers.rst
                       (cut off in drc)
015   ``pec_lane``     sign-off (PASS),       +64.5     0         +6.0      0         0      3,212 cells  015_rebuild.rst
                       rebuilt
015   ``pec_history``  sign-off (PASS),       +72.5     0         +6.4      0         0      4,460 cells  015_rebuild.rst
                       rebuilt
015   ``pec_top``      global route and       -52.5     -52.5     +10.0     0         \-     \-           015_rebuild.rst
                       repair
015   ``pec_top``      sign-off after fix     +28.8     0         -16.0     0         0      5,046 cells  015_rebuild.rst
                       (OPEN)
016   ``pec_history``  sign-off (PASS), TAPS  +72.5     0         +6.4      0         0      4,460 cells  016_top_views.rst
                       check
016   ``pec_top``      detailed placement,    +141.4    0         \-        \-        \-     \-           016_top_views.rst
                       rows cut (stopped)
016   ``pec_top``      global route and       +4.1      0         -37.2     0         \-     \-           016_top_views.rst
                       repair
016   ``pec_top``      repair on the routed   +3.0      0         -35.6     0         \-     \-           016_top_views.rst
                       top, own extraction
016   ``pec_top``      sign-off after fix     +3.0      0         -36.4     0         0      4,812 cells  016_top_views.rst
                       (FAIL: routing, drc)
016   ``pec_lane``     sign-off (PASS)        +64.5     0         +6.0      0         0      3,212 cells  016_top_views.rst
                       again, run 015's lane
017   ``pec_lane``     ECO 1 on the routed    +63.8     0         +5.4      0         0      \-           017_eco1_lane.rst
                       lane, checks run
017   ``pec_lane``     ECO 1, sign-off        +63.8     0         +5.4      0         0      3,242 cells  017_eco1_lane.rst
                       (PASS), rebuilt
019   ``pec_history``  ECO 2, sign-off        +70.8     0         +5.3      0         0      4,485 cells  019_eco2_history.rst
                       (PASS), rebuilt base
020   ``pec_top``      sign-off after fix     met       0         -13.0     0         0      \-           020_rebuild_top_tree.rst
                       (FAIL: pending rows,
                       hold, skew, slew)
021   ``pec_lane``     sign-off (PASS),       +64.5     0         +6.0      0         0      3,212 cells  021_rebuild_top_repair.rst
                       rebuilt
021   ``pec_history``  sign-off (PASS),       +71.2     0         +6.4      0         0      4,460 cells  021_rebuild_top_repair.rst
                       rebuilt
021   ``pec_top``      global route, repair   +9.8      0         -3.2      0         \-     \-           021_rebuild_top_repair.rst
                       after the balance
021   ``pec_top``      repair on the routed   +18.1     0         +6.3      0         0      \-           021_rebuild_top_repair.rst
                       top, final stage
021   ``pec_top``      sign-off after fix     +11.4     0         +6.3      0         0      4,816 cells  021_rebuild_top_repair.rst
                       (FAIL: ir; OPEN:
                       port skew)
021   ``pec_lane``     ECO 1, sign-off        +63.4     0         +5.2      0         0      3,242 cells  021_rebuild_top_repair.rst
                       (PASS)
021   ``pec_history``  ECO 2, sign-off        +71.0     0         +6.5      0         0      4,485 cells  021_rebuild_top_repair.rst
                       (PASS)
022   ``pec_top``      global route, balance  +10.7     0         -3.3      0         \-     \-           022_top_grid_port_skew.rst
                       to sign-off's target
022   ``pec_top``      repair on the routed   +22.7     0         +6.1      0         0      \-           022_top_grid_port_skew.rst
                       top, final stage
022   ``pec_top``      sign-off after fix     +16.1     0         +6.1      0         0      4,831 cells  022_top_grid_port_skew.rst
                       (FAIL: clock-pin
                       slew, 1 pin)
022   ``pec_top``      ECO 2, sign-off        +16.9     0         +5.7      0         0      4,844 cells  022_top_grid_port_skew.rst
                       (FAIL: clock-pin
                       slew, 1 pin)
023   ``pec_top``      repair on the routed   +22.8     0         +6.1      0         0      \-           023_top_clock_leaf.rst
                       top, one more pass
023   ``pec_top``      sign-off after fix     +16.0     0         +6.1      0         0      4,831 cells  023_top_clock_leaf.rst
                       (PASS)
023   ``pec_top``      ECO 2, sign-off        +16.7     0         +5.9      0         0      4,844 cells  023_top_clock_leaf.rst
                       (OPEN: mutants,
                       ``tool:`` row)
024   ``pec_lane``     sign-off (PASS),       +64.8     0         +7.2      0         0      3,213 cells  024_make_signoff.rst
                       ``make signoff``
024   ``pec_history``  sign-off (PASS),       +71.9     0         +7.3      0         0      4,460 cells  024_make_signoff.rst
                       ``make signoff``
024   ``pec_lane``     ECO 1, sign-off        +63.9     0         +6.5      0         0      3,243 cells  024_make_signoff.rst
                       (PASS)
024   ``pec_history``  ECO 2, sign-off        +70.6     0         +7.4      0         0      4,485 cells  024_make_signoff.rst
                       (PASS)
024   ``pec_top``      repair on the routed   +44.4     0         +6.2      0         \-     \-           024_make_signoff.rst
                       top, final stage
024   ``pec_top``      sign-off (FAIL:        +43.7     0         +6.2      0         0      4,833 cells  024_make_signoff.rst
                       record only),
                       ``make signoff``
025   ``pec_lane``     sign-off (PASS),       +64.8     0         +7.2      0         0      3,213 cells  025_partition_hold_share.rst
                       run 024's database
025   ``pec_history``  sign-off (PASS),       +71.9     0         +7.3      0         0      4,460 cells  025_partition_hold_share.rst
                       run 024's database
025   ``pec_lane``     ECO 1, sign-off        +63.9     0         +6.5      0         0      3,243 cells  025_partition_hold_share.rst
                       (PASS)
025   ``pec_history``  ECO 2, sign-off        +70.6     0         +7.4      0         0      4,485 cells  025_partition_hold_share.rst
                       (PASS)
025   ``pec_top``      repair on the routed   +42.9     0         +6.5      0         \-     \-           025_partition_hold_share.rst
                       top with the views'
                       hold share
025   ``pec_top``      sign-off (PASS),       +42.4     0         +6.5      0         0      4,834 cells  025_partition_hold_share.rst
                       ``make signoff``
025   ``pec_top``      ECO 2, sign-off        +43.3     0         +5.4      0         0      4,847 cells  025_partition_hold_share.rst
                       (OPEN: mutants,
                       ``tool:`` row)
026   ``pec_lane``     sign-off (PASS),       +64.5     0         +6.5      0         0      3,213 cells  026_make_signoff_empty.rst
                       ``make signoff``
                       from an empty folder
026   ``pec_history``  sign-off (PASS),       +70.4     0         +7.4      0         0      4,460 cells  026_make_signoff_empty.rst
                       ``make signoff``
026   ``pec_lane``     ECO 1, sign-off        +63.7     0         +6.8      0         0      3,243 cells  026_make_signoff_empty.rst
                       (PASS)
026   ``pec_history``  ECO 2 (failed:         \-        \-        \-        \-        \-     \-           026_make_signoff_empty.rst
                       DRT-1231 three times)
026   ``pec_top``      sign-off (FAIL:        +70.5     0         +6.1      0         0      4,843 cells  026_make_signoff_empty.rst
                       record only),
                       ``make signoff``
027   ``pec_lane``     sign-off (PASS),       +64.5     0         +6.5      0         0      3,213 cells  027_make_signoff_slow_machine.rst
                       ``make signoff``
                       from an empty folder
027   ``pec_history``  sign-off (PASS),       +71.1     0         +7.2      0         0      4,460 cells  027_make_signoff_slow_machine.rst
                       ``make signoff``
027   ``pec_history``  ECO 2 (DRT-1231        \-        \-        \-        \-        \-     \-           027_make_signoff_slow_machine.rst
                       once, whole reroute
                       not ended)
028   ``pec_lane``     ECO 1, sign-off        +63.7     0         +6.8      0         0      3,243 cells  028_eco_handoff.rst
                       (PASS)
028   ``pec_history``  ECO 2 (DRT-1231,       +70.2     0         +7.5      0         0      4,485 cells  028_eco_handoff.rst
                       whole reroute on 8
                       threads), sign-off
                       (PASS)
028   ``pec_top``      sign-off (FAIL:        +5.4      0         +6.7      0         0      4,831 cells  028_eco_handoff.rst
                       clocks, one pin at
                       180.41 ps, and
                       record)
028   ``pec_top``      ECO 2, sign-off        +3.8      0         +6.0      0         \-     4,844 cells  028_eco_handoff.rst
                       without drc and
                       mutants (FAIL:
                       clocks, record)
029   ``pec_top``      final repair pass      +5.4      0         +6.6      0         0      4,831 cells  029_top_clock_split.rst
                       with the mended
                       clock split,
                       sign-off (PASS)
029   ``pec_top``      ECO 2, sign-off        +9.4      0         +6.8      0         0      4,844 cells  029_top_clock_split.rst
                       (OPEN: mutants,
                       ``tool:`` row)
030   ``pec_lane``     make signoff, base     +64.3     0         +5.7      0         0      3,213 cells  030_make_signoff_port_reference.rst
                       and ECO sign-off
                       (PASS)
030   ``pec_history``  make signoff, base     +70.9     0         +6.8      0         0      4,460 cells  030_make_signoff_port_reference.rst
                       and ECO sign-off
                       (PASS)
030   ``pec_top``      make signoff,          -26.5     -319      -4.4      0         0      4,844 cells  030_make_signoff_port_reference.rst
                       sign-off (OPEN:
                       ports)
030   ``pec_top``      ECO 2, hold repair,    -25.6     -298      +5.8      0         0      4,865 cells  030_make_signoff_port_reference.rst
                       sign-off (OPEN:
                       ports, ``tool:``
                       row)
031   ``pec_top``      repair on the routed   +35.8     0         +6.3      0         0      \-           031_top_port_reference.rst
                       top, ports at the
                       mean arrival
031   ``pec_top``      sign-off (PASS),       +36.0     0         +6.2      0         0      4,853 cells  031_top_port_reference.rst
                       second, after the
                       record
031   ``pec_top``      ECO 2, hold repair,    +36.8     0         +6.1      0         0      4,866 cells  031_top_port_reference.rst
                       sign-off (OPEN:
                       ``tool:`` row)
====  ===============  =====================  ========  ========  ========  ========  =====  ===========  ======================
