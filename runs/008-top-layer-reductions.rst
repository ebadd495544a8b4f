Top routing reductions
======================

The top's global route left overflow at the east mouth of the middle channel (run 007). To see whether the
layer reductions starve it, Metal2 and Metal3 were reduced by 0.3 in place of 0.65 and 0.5.

======= ================= ====================================== ========= ========
run     Metal2, Metal3    overflow at the end of global routing  setup WNS hold WNS
======= ================= ====================================== ========= ========
007     0.65, 0.5         13 tracks on 11 edges, 4 short         +0.466    +0.072
008     0.3, 0.3          8 tracks on 8 edges, 4 short           +0.475    +0.064
======= ================= ====================================== ========= ========

The same gcells at (2650, 1339) to (2671, 1354) um stayed over, and the edges short of tracks stayed at four,
so the cause is where the partitions' test pins meet, not the reductions. The top went back to the partition's
reductions. Detailed routing was clean in both runs.
