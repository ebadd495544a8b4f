Release runs of release 1.2
===========================

``signoff run signoff/NAME.toml --release`` on the build of the closing run 038 (commit ``d2bc6cf``), each
with ``--out`` a folder of its own so that the closing run's reports stay. A release run admits no pending
row.

========================= ========================================= =================================
run                       verdict                                   item
========================= ========================================= =================================
``beam_port``, first      SIGNOFF FAIL, 29 passed                   mutants: 25 of 30 against 26
``beam_port``, second     stopped after ``mutants`` failed           mutants: 25 of 30
``beam_port``, third      SIGNOFF FAIL, 29 passed                   mutants: 25 of 30 against 26
``channelizer``           SIGNOFF FAIL, 30 passed                   levels: the partition's last
                                                                    release run failed
========================= ========================================= =================================

In every partition attempt the one failing item is the mutation bar, on the same survivor as in runs 029,
032 and 033: the command left survivor 15 standing, where it had set it aside in the closing run 038 on the
same files (27 of 30). The first two attempts ran beside CI or the closing run's capture sessions, and the
third on an otherwise quiet machine, so the outcome does not follow the machine's load. The top's run
passes every other item and fails ``levels`` only, which reads the partition's latest release report::

    fail beam_port: build/signoff/beam_port.release3/report.json says FAIL
    SIGNOFF FAIL channelizer (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

After the closing run, ``make timing-kit`` gained the partition budgets and clock levels with the kit's
later cell Liberty. They ran on the same build and extraction and pass at both corners (the gated registers
34 ps after the free ones, as with the platform's cells).
