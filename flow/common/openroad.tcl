# ------------------------------------------------------------------
# openroad.tcl   Kit liberty for the session's corner
# ------------------------------------------------------------------

source flow/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# One corner a session, the slow one unless named.
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
foreach file [dict get $liberty $corner] { read_liberty $file }
