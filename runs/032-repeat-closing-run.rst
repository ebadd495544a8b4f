Repeat of the closing run, stopped after the partition
======================================================

``make -j3 signoff`` on a clean clone of commit ``3de6a2b``, which differs from run 031's ``3b1d084`` only in
the make target's reading of the verdict line, was meant to give a clean summary. It was stopped 16 minutes in,
during the partition's deck run, because the partition's mutation check had already failed::

    FAIL  mutants      1 of 2 items passed, 820 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)

Survivor 15 (``dct4_core.sv:960``) stayed a survivor: the command's proof that it changes only reads that
no output uses stopped at its limit of 18 seconds of processor time, at its last frame at 15.8 seconds,
where run 031 had ended the same proof with ``Property proved`` at 15.5 seconds. The layouts and every other
partition check so far were those of run 031. The top and the ECO were not run again.

The partition's mutation bar thus rests on one proof of the sign-off command that finishes in some runs
(030, 031) and not in others (029, 032) on the same files, with nothing else on the machine in runs 031 and
032. The logs of the proof show a narrow margin and a path that changes: in run 031 it ended at 15.5 seconds, in
this run it was at the same last frame, 61, at 15.8 seconds when the limit stopped it, and in runs 029 and
033 it took another path and was still at frame 55 at the limit. The machine was left to the release runs (run 033).
