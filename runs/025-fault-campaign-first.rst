============================================================
025 Checker fault campaign: first full run
============================================================

The first full campaign of stuck-at faults ran on the final netlists of
release 1.2 (run 023, commit 85741e2's layout), from a clean clone of
commit a21a4ef, at 11 jobs, 13:05 to 13:41::

    make safety-campaign SAFETY_BUILD=<run 023's build> SAFETY_JOBS=11

The sample held 6,853 tile faults and 14,835 top faults (seed 3, fault 1 of
each level being the reference fault). The models took 211 s (tile, 4
models) and 298 s (top, 8 models) to build, and the faults ran at 1.13 s
(tile) and 0.92 s (top) each. The fault-free runs of both models agreed beat
for beat and compare for compare, with 504 samples captured, none skipped,
and all 408 later visits of a tile and lane pair under a new pattern. Both
reference faults were detected.

1 What it found
---------------

No unit that the compare covers by design had a fault in the class
"dangerous, compared and missed" (tile: every unit; top: rank B and the
result merge). The other units behaved as the shared logic that they are:
every dangerous fault of the port rank was missed, and so were the dangerous
faults of the configuration, the loop control and their clock branches.

The first figures step stopped, for two reasons that were then fixed:

- Five top faults (four on scan enables, one in the sequencer) raised
  ``fault`` on a sample compared one sample before their first wrong beat,
  which the figures script rejected (``samples_to_detection 0 is below 1``).
  Such a fault now counts as detected in its first sample, and the figures
  say how many there were.
- One of them corrupted the checker's sample number, so that its window read
  999,504,578 samples. The window is now counted on the fault-free
  schedule.

A fault that holds a compare bit other than bit 0 at equal passed the
closing INJECT test and ended as no effect. A closing test now forces, for
each bit from 1 to 31, one compare whose drained result is wrong in that bit
alone. Rerun on the 3,161 top faults without effect in the checker's units,
the clock tree and the result merge (275 s at 8 jobs), it moved 110 of them
to "latent, not revealed by INJECT": 3 in the spare lane and compare, 74 in
crossings (the compare's cells drive the Gray counters, so they count there)
and 33 in control. Of the 110, 40 are faults of the MISMATCHES count that
lose some increments while ``fault`` still rises, for example::

    SAFETY CHANGED top fault 3209 (control): _16397_ AOI21x1_ASAP7_75t_R Y stuck-at-0, no_effect to latent_unrevealed,
        bits missed by MISMATCHES 0x88888888 and by fault 0x00000000

Units whose coverage interval was wider than 3 points were given more
faults: rank A (520 dangerous, 65.9 to 73.8%), the clock tree (800
dangerous, 49.2 to 56.1%), and both scan units, now taken whole. Run 027
repeats the whole campaign with these changes and gives the figures.

2 Figures of this run
---------------------

The stratified coverage of the array was 94.28% (93.64 to 94.92%) over
10,655 dangerous faults. These figures are superseded by run 027.
