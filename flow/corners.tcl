set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_PLATFORM)

# setup is repaired at the slow corner and hold at the fast one
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {slow_1p08V_125C fast_1p32V_m55C _slow.lib _fast.lib} $lib]
}
