Release runs of both levels
===========================

``signoff run signoff/NAME.toml --release`` at both levels, partition first, on the build of the closing
run 023 (commit ``e5c55b5``), each into a folder of its own (``--out build/signoff/NAME.release``). A release
applies its own bars and lets no item stay open::

    SIGNOFF FAIL beam_port (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL channelizer (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The partition fails on the item that run 023 listed as open::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)

At a release the bar is 85% of the draw, and only the design's own bench counts, so the extra bench of
reset pulses (run 017) does not either way; the figure is the same 25 of 30. The top fails ``levels``
because the partition's release run fails. Every other check passes at both levels, ``record`` among them,
which compares each figure with ``runs/signoff.csv``. The partition took 15 minutes and the top 11.

Release 1.0 is therefore handed off as commit ``e5c55b5`` with this run, not signed off, with that one item
in ``signoff/pending``. The README names it by that commit; a tag does not travel with the repository.
