set_thread_count $::env(FLOW_THREADS)

set platform $::env(FLOW_PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}
