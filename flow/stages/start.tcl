source tools/hooks.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set block_dir [file join flow $::env(FLOW_BLOCK)]
foreach part {setup clock} {
  source [file join $block_dir $part.tcl]
}
file mkdir [file join $::env(FLOW_DIR) reports]
