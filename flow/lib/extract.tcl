set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/lib/parasitics.tcl

read_db $build/6_final.odb
extract_corners $build/$level 0
