# -----------------------------------------------------------------------------
# views.sdc
# Functional constraints of dce_top for its timing views
# -----------------------------------------------------------------------------

set top_views 1
source [file join [file dirname [info script]] func.sdc]
