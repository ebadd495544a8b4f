Release runs of releases 1.0.1 and 1.1
======================================

``signoff run signoff/NAME.toml --release`` on the build of run 031 (commit ``3b1d084``), the partition
first with 4 jobs, then the top and the patched top with 8, each into a folder of its own::

    SIGNOFF FAIL beam_port (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL channelizer (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL channelizer_clear_status (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The partition fails its release bar by one mutant::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)

Survivor 15 stayed a survivor: the command's proof that sets it aside took the path of runs 029 and 032 and
was at frame 55 at 16.4 seconds when its 18-second limit stopped it, where runs 030 and 031 ended the same
proof. Running the partition with 4 jobs instead of 8 did not change that. Both tops fail ``levels`` because
the partition's release run fails; every other check passes, the ECO's ``frozen`` table and goals included.
The partition took 21 minutes, the top 12 and the patched top 12.

After this run the partition's mutation row went back into ``signoff/pending`` as a ``tool:`` row, so that a
run in which the proof stops reads OPEN rather than FAIL. Releases 1.0.1 and 1.1 are therefore handed off
with that one item: their closing run 031 is SIGNOFF PASS at every level, and their release runs are not.
