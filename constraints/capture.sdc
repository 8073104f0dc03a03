source constraints/test.sdc

# scan_en stays free, so that its own paths to the scan enables and clock gate test enables are
# timed with the tester budget, while the functional and scan paths are timed at the scan clock
