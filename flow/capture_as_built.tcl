# CAPTURE MODE AS BUILT
# Release 1.2's layout, and release 1.3's patch of it, were repaired with the scan enable held low in the
# capture mode. Sign-off now times scan_en in capture (constraints, capture mode), and the layout meets it
# (make scan-en-paths and the sign-off slack check). The flow keeps the constraint that the layout was
# built with, so that the same inputs rebuild the same layout byte for byte. A new layout leaves this file
# out, so that its repair sees the scan enable paths too.
set_case_analysis 0 [get_ports scan_en]
