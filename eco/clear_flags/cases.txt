# Cases that the patched generator writes differently from the committed ones
# The clear case's partition flags are reported once after a clear. The flags case is new, and so are the
# two cases of parts that mix releases, which run on mixed RTL only.
Files tests/cases/clear/expected.hex and tests/cases/clear/expected.hex differ
Files tests/cases/clear/info.txt and tests/cases/clear/info.txt differ
Only in tests/cases: flags
Only in tests/cases: flags_old_partitions
Only in tests/cases: flags_old_spine
