# Cases that the patched generator writes differently from the committed ones
# clear: its expected output and notes change by one sentence of the Channelizer interface document, section
# Configuration packets: "From release 1.2.1 a valid clear also clears the partitions' three flags (status
# bits 9, 10 and 11) of all four beams, with no new port." Its partition flags are reported in the marked
# word and cleared after it, where release 1.2 keeps them until reset.
# flags is new, and so are the two cases of parts that mix releases, which run on mixed RTL only.
Files tests/cases/clear/expected.hex and tests/cases/clear/expected.hex differ
Files tests/cases/clear/info.txt and tests/cases/clear/info.txt differ
Only in tests/cases: flags
Only in tests/cases: flags_old_partitions
Only in tests/cases: flags_old_spine
