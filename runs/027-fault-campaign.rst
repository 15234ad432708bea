============================================================
027 Checker fault campaign on the final netlists
============================================================

The campaign of stuck-at faults ran on the final netlists of run 026 (release
1.3, whose final databases equal release 1.2's), from the same clean checkout
of c3953ab. The two levels ran apart, each as soon as its final netlist was
written and beside the rest of run 026: the tile from 15:13 to 16:06 at 4
jobs, the top from 18:23 to 19:57 at 7 jobs. Each level ran the steps
that ``make safety-campaign`` runs for it (scripts/safety/safety.mk: sites,
sample, instrumented netlist, then ``campaign.py campaign`` with that level's
netlist alone). The fault-free runs of the two levels were then compared by
hand, and ``figures.py`` ran on both levels' results. The detection-time
check ran from 14:51 to 14:52.

The sample held 7,771 tile faults and 19,457 top faults (seed 3), fault 1 of
each level being the reference fault. The tile's models took 445 s to build
(4 models) and its faults 1.40 s each, the top's 774 s (10 models) and
1.72 s each, both under the load of the other runs. The fault-free
runs of both levels gave 6,048 beats and 504 compares, with 504 samples
captured, none skipped, and all 408 later visits of a pair under a new
pattern, and their beat and compare files are equal. Both reference faults
were detected::

    SAFETY REFERENCE tile: fault 1 (g_lane[0].lane_unit/accumulator[0]$_DFF_P_ QN stuck-at-1) detected 44 samples after its first wrong beat
    SAFETY REFERENCE top: fault 1 (u_result_merge.g_pair[0].data_q[0]$_DFF_P_ QN stuck-at-0) detected 5 samples after its first wrong beat

1 Results
---------

No unit that the compare covers by design (Specification, section 5.6) had a
fault compared and missed: every tile unit, rank B and the result merge. The
324 such faults of rank A are all before the capture's tap, since a compare
can only match on a wrong result whose replay had the same wrong data. The
port rank, the sequencer, the control registers, the crossings, the clock
tree and the top's scan had missed faults in shared logic, as section 5.6
states. Per unit (``figures.py``):

=====  =======================  ======  ======  =========  ========  ========  =============
Level  Unit                     Sites   Faults  Dangerous  Detected  Coverage  95% interval
                                                                     (%)       (%)
=====  =======================  ======  ======  =========  ========  ========  =============
tile   lanes                    31,244   1,500      1,477     1,427      96.6   95.6 to 97.4
tile   window network            4,242   1,500      1,234     1,234     100.0  99.7 to 100.0
tile   input and tap registers   4,680   1,500      1,357     1,357     100.0  99.7 to 100.0
tile   drain                       754     754        746       736      98.7   97.6 to 99.3
tile   clock gates                 798     798        532       532     100.0  99.3 to 100.0
tile   scan                      1,718   1,718         97        97     100.0  96.2 to 100.0
top    port rank                20,364     600        561         0       0.0     0.0 to 0.7
top    rank A                    6,336   1,200      1,042       714      68.5   65.6 to 71.3
top    rank B                   31,096   1,500      1,262     1,262     100.0  99.7 to 100.0
top    sequencer                   890     890        433       144      33.3   29.0 to 37.8
top    result merge              8,600   1,500      1,487     1,353      91.0   89.4 to 92.3
top    capture                   4,812   1,500          0         0         -              -
top    SRAM wrappers             1,766   1,766          0         0         -              -
top    spare lane and compare   14,938   1,500          0         0         -              -
top    control                   3,364   1,500        134         1       0.7     0.1 to 4.1
top    crossings                 1,178   1,178         27         0       0.0    0.0 to 12.5
top    clock tree                4,232   2,400      1,310       679      51.8   49.1 to 54.5
top    scan                      3,922   3,922        211       181      85.8   80.4 to 89.9
=====  =======================  ======  ======  =========  ========  ========  =============

The other classes of each unit:

=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======
Level  Unit                     Missed  Not       Hung  Safe,     Check  Latent,   Latent, not  No effect,  No
                                        compared        detected  lost   revealed  revealed     unused      effect
=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======
tile   lanes                         0        50     0         0      0         0            0           2      21
tile   window network                0         0     0         0      0         0            0          12     254
tile   input and tap registers       0         0     0         0      0         0            0           0     143
tile   drain                         0        10     0         0      0         0            0           4       4
tile   clock gates                   0         0     0         0      0         0            0           0     266
tile   scan                          0         0     0         0      0         0            0         102    1519
top    port rank                   561         0     0         0      1         0            0           1      37
top    rank A                      324         4     0        40      1         0            0           2     115
top    rank B                        0         0     0         0      0         0            0           4     234
top    sequencer                   170        43    76        10    117         0            0         257      73
top    result merge                  0       134     0         2      0         0            0           8       3
top    capture                       0         0     0      1055     34         0            0         115     296
top    SRAM wrappers                 0         0     0      1357      2         0            0          28     379
top    spare lane and compare        0         0     0      1268     17         0            3          34     178
top    control                     117         0    25         6    313        59           33         517     429
top    crossings                    12         2    44       274    132        17           74         217     406
top    clock tree                  544        57    31       332     45         9            0          27     676
top    scan                         14         7    11        18      5         0            0         761    2925
=====  =======================  ======  ========  ====  ========  =====  ========  ===========  ==========  ======

Against run 025 the array's figure is unchanged (94.28% then), with more
faults in rank A, the clock tree and the scan units. The compare-bit test now
runs in every top fault that leaves ``fault`` low and passes the INJECT test.
It failed in 215 faults, of which 110 end as latent and not revealed by
INJECT, and the others fall in an earlier class (dangerous, hung or check
lost). Of the 110, 40 lose some increments of MISMATCHES while ``fault``
rises at every forced bit, which the closing INJECT, a single increment,
cannot show. The Specification, section 5.6, claimed that INJECT proves
MISMATCHES end to end, and now says that it proves one increment. The 20 faults that raised ``fault`` on a sample
compared before their first wrong beat count as detected in one sample.

2 Figures
---------

``figures.py`` printed the following lines of the array and of the detection
time::

    FIGURE safety_tile_dangerous_missed 0
    FIGURE safety_top_dangerous_missed 1742
    FIGURE safety_array_dangerous 11910
    FIGURE safety_array_coverage_pct 94.27
    FIGURE safety_array_coverage_low_pct 93.64
    FIGURE safety_array_coverage_high_pct 94.91
    FIGURE safety_detected_before_first_wrong_beat 20
    FIGURE safety_samples_to_detection_worst 461
    FIGURE safety_samples_to_detection_mean 48.37
    FIGURE safety_detection_worst_loops 3688.2
    FIGURE safety_detection_worst_us 254.50
    FIGURE safety_detection_mean_loops 387.2
    FIGURE safety_detection_mean_us 26.72

The detection-time check (scripts/safety/detection_time.py, RTL with a force,
under the load of section 5.5) gave::

    FIGURE detection_capture_to_fault_loops 8.234
    FIGURE detection_measured_loops 768.234
    FIGURE detection_computed_loops 768.061
    PASS  fault rose at loop 768.23, computed 768.06, within 1 loop

3 Open
------

- The levels ran apart rather than by one ``make safety-campaign``, because
  their final netlists came two hours apart in run 026. The steps and
  settings are those of the target, and the golden files were compared by
  ``cmp``.
- The intervals wider than 3 points are listed in the Integration Notes,
  section 12.2.
- No other run of the campaign was made on this layout.
