# SCAN ENABLE LOW
# Read after the partition's shift constraints: scan_en is held at 0, so every scan
# flop loads D and the shift-mode exceptions on D pins lose their reason.
set_case_analysis 0 [get_ports scan_en]
