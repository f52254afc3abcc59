Release 1.0 rebuilt on a new machine
====================================

The machine that made the release 1.0 run (``release-1.0.rst``) was replaced by another of the same
kind, with the same versions of the team's tools (``tools/README.rst``) and the same kit, and every
earlier build folder was gone. Release 1.0 was then built once more from committed files alone: a
clean clone of main at ``66481a2``, whose design, constraints, flow and checks are those of the
release commit ``b228d88`` (the commits between them change documents, records and the
``handoff-checksums`` target only), with an empty ``build/`` linked to a folder of its own under
``/var/cache``. In this order:

1. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (81 minutes).
2. ``make handoff``, ``make handoff-readback`` and ``make check-liberty`` (5 minutes).
3. ``make density THREADS=4``, the kit's density rules on both levels' final GDS, which sign-off's
   DRC leaves out (below).

``signoff run --release`` was not run again.

Sign-off and own checks
-----------------------

::

  PASS  drc          3 of 3 items passed, 2150 s      (trf_part)
  SIGNOFF PASS trf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 1481 s      (trf_top)
  SIGNOFF PASS trf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  CHECK flat_timing_func_slow PASS setup=0.085/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_func_fast PASS setup=1.437/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK flat_timing_shift_slow PASS setup=1.003/0.000,hold=0.235/0.000,insertion=3.475,skew=0.543,unannotated=0
  CHECK flat_timing_shift_fast PASS setup=4.838/0.000,hold=0.023/0.000,insertion=1.614,skew=0.431,unannotated=0
  CHECK hold_share_part PASS 1.83% <10%
  CHECK hold_share_top PASS 6.68% <10%
  CHECK ir_drop_shared PASS VDD_0.117% <=1%_each_<=2%_sum
  CHECK clock_trunk_part PASS 99.6%_of_123761um >=95%
  CHECK clock_trunk_top PASS 99.5%_of_157485um >=95%
  CHECK clock_transition_trf_part PASS worst=0.277,over=0 clock_pin_transition<=0.45ns
  CHECK clock_transition_trf_top PASS worst=0.336,over=0 clock_pin_transition<=0.45ns

Every other own check passed as in the release run (scan shift, chains, four-state reset, SRAM pins,
long-life constraints). ``--record`` wrote ``runs/signoff.csv`` again unchanged, so every sign-off
figure of the README is the same in this run.

Hand-off views
--------------

``make handoff`` wrote the same 38 files as the release run. 32 of them have the checksums of
``doc/handoff-1.0.sha256``: both GDS files, abstracts, netlists, every Liberty view, every hand-off
constraint file and the clock-trunk report. The six parasitics files differ only in their ``*DATE``
line, which sign-off's extraction writes with the time of the run. With that line set to the release
run's time (14:47:29 for the partition, 15:24:32 for the top, found by trying every second of the
afternoon) each of the six has the release's checksum. A parasitics file's checksum therefore does
not repeat from one run to the next; its content does.

``make handoff-readback`` gave 33 lines, none failed, with the same figures as the release run, and
``make check-liberty`` passed at both levels at slow and fast (``CHECK liberty_* PASS 0.0000 0``).

Density
-------

Sign-off's DRC does not check density (its note: *density was not checked*), and the blocks carry no
fill. ``make density`` runs the kit's density rules on each level's final GDS. Global densities, of
the whole outline:

========  =====  =======  =====  =====  =====  =====  =====  =========  =========  ===========
Level     Activ  GatPoly  M1     M2     M3     M4     M5     TopMetal1  TopMetal2  Run
========  =====  =======  =====  =====  =====  =====  =====  =========  =========  ===========
Minimum   35%    15%      35%    35%    35%    35%    35%    25%        25%
trf_part  34.5%  22.6%    28.4%  10.6%  15.5%  10.7%  13.9%  8.5%       0.0%       3.5 minutes
trf_top   33.1%  22.0%    27.2%  11.6%  15.0%  12.2%  13.1%  8.2%       16.0%      26 minutes
========  =====  =======  =====  =====  =====  =====  =====  =========  =========  ===========

Both levels miss the global minimum on Activ, Metal1 to Metal5 and both top metals (rules AFil.g,
M1.j to M5.j, TM1.c, TM2.c). The top also misses the minimum of 25% Metal1 to Metal5 in 800 um
windows (M1Fil.h 8 windows, M2Fil.h to M5Fil.h 35 windows each). No maximum density rule is broken.
Without fill these misses are expected; they stand as an open item, and the chip's fill must bring
every layer over its minimum across the block (*Integration notes*, Open items).
