Release runs of release 1.2.1
=============================

``signoff run signoff/NAME.toml --release`` on the build of the closing run 041 (commit ``960997f``), for the
two configurations of the change, one after the other, each with ``--out`` a folder of its own
(``build/signoff/NAME.release``) so that the closing run's reports stay. A release run admits no pending row.
They ran beside the closing run's last timing steps (flat timing, budgets, capture), which run no sign-off.

=========================== ========================== =========================================
run                         verdict                    item
=========================== ========================== =========================================
``beam_port_clear_flags``   SIGNOFF FAIL, 30 passed    mutants: 25 of 30 against 26 (survivor
                                                       15 standing, as in the closing run)
``channelizer_clear_flags`` SIGNOFF FAIL, 31 passed    levels: the partition's report says OPEN
=========================== ========================== =========================================

The partition's one failing item is the mutation bar, on the fault of the command that its ``tool:`` row
describes: the patch leaves survivor 15's expression as it is, the draw finds it again, and the proof that
would set it aside did not end, as in the closing run and in every release run of release 1.2 (run 039). Its
``[frozen]`` table and goals pass (0 cells added, removed, resized or moved; 43 nets rerouted against 78).
The top's run passes every other item, its ``[frozen]`` table with Metal5 and Via4 held and its goals among
them (39 nets rerouted against 76), and fails ``levels`` only, which reads the report of the changed
partition that its configuration names, the closing run's, OPEN on the partition's ``tool:`` row; a release
run does not accept OPEN::

    fail beam_port: build/signoff/beam_port_clear_flags/report.json says OPEN [open: listed at the block's level]
    SIGNOFF FAIL channelizer_clear_flags (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

The report excerpts of both runs are ``doc/signoff/beam_port_clear_flags.release.rst`` and
``doc/signoff/channelizer_clear_flags.release.rst`` (``make doc-signoff``).
