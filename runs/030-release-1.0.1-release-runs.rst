Release runs of release 1.0.1
=============================

``signoff run signoff/NAME.toml --release`` at both levels, partition first, on the build of run 029 (commit
``bde093f``), each into a folder of its own::

    SIGNOFF FAIL beam_port (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL channelizer (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The partition's mutation draw passes its release bar this time, and the check fails only on the pending row
that release 1.0 needed::

    PASS  all      86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 2 set aside)
    PASS  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    FAIL  pending/all: nothing fails under the pending row beam_port:mutants:all: remove the row

Survivor 15 of runs 023 and 029 (``dct4_core.sv:960``, ``even_pipe[20]`` stuck at 1 in the synthesis lane
decode) is set aside here by the command's own rule, as a change that only reads which no output uses, and a
redrawn mutant in its place is caught. The command decides that with a property proof that it limits to 18
seconds of processor time. The proof needs about 16.4 seconds: in this run it ended with ``Property
proved``, while in run 029, on a machine loaded by other jobs, it reached frame 55 of the same problem by
the limit and the mutant stayed a survivor. A partition run with ``patience = 5`` in place of 3, on a loaded
machine, gave the same limit and the same survivor, so the setting does not reach this proof.

The mutation bar is therefore met whenever the command's proof of survivor 15 finishes. The pending row has
been removed, as the command asks, and run 031 shows whether the proof finishes in a whole run. The top fails ``levels`` because the partition's release run fails. Every other check passes at both
levels. The partition took 12 minutes and the top 12.
