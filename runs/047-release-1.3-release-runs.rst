Release runs of release 1.3
===========================

``signoff run signoff/NAME.toml --release`` for both levels of release 1.3 (commit ``3ab99e4``), one after the
other, in a checkout of that commit whose build held copies of the closing run 046's layouts and views and of
its recorded figures (``runs/signoff.csv``), so that the closing run's own checkout was not touched. A release
run admits no pending row. A first partition run in that checkout compared its figures with the
``runs/signoff.csv`` of the commit, which still held release 1.2's, and failed ``record`` on power and cells
as well; it was made again with the closing run's record.

=================== ========================== ==============================================
run                 verdict                    items
=================== ========================== ==============================================
``beam_port``       SIGNOFF FAIL, 29 passed    goals: power_mw 65.922 mW (at most 62.1)
``channelizer``     SIGNOFF FAIL, 29 passed    goals: power_mw 303.12 mW (at most 282.2);
                                               levels: the partition's release run says FAIL
=================== ========================== ==============================================

Every other item passes at both levels, the partition's mutation bar among them (the proof that sets survivor
15 aside did not end, but the bar was met as in the closing run), and ``record`` compares each level's figures
with the closing run's and finds them equal. The report excerpts are ``doc/signoff/beam_port.release.rst`` and
``doc/signoff/channelizer.release.rst`` (``make doc-signoff``). **Release 1.3 is not signed off at release**:
its power goals are missed (run 045), and a release run admits no pending row.
