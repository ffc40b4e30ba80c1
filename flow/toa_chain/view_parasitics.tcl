# SIGN-OFF EXTRACTION
# The view is characterized on sign-off's extraction of its own corner, which flat timing and the top's
# sign-off read too. The flow's extraction of the same layout reads about 13% more capacitance on the
# partition's nets, and views written from it read the output pins up to 10.6 ps late at SS (run r18).
require {[info exists ::env(VIEW_SPEF)]} "VIEW_SPEF names no extraction for the $view view"
require {[file isfile $::env(VIEW_SPEF)] && [file size $::env(VIEW_SPEF)] > 0} "$::env(VIEW_SPEF) is missing or empty"
read_spef $::env(VIEW_SPEF)
