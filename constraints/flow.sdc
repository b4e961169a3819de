# Layout only, read after the functional constraints
# Sign-off times functional mode with scan_en held low, and shift mode on its own, so the
# layout steps do the same: the scan inputs' paths and scan_en's tree are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]
