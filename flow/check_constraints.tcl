# Fails on an endpoint that no mode constrains.
set build $::env(DLM_BUILD)
set stage $::env(DLM_STAGE)

set everywhere {}
set first 1
foreach mode {g x shift} {
  set handle [open $build/$stage.unconstrained_$mode.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {$first} {
    set everywhere $names
    set first 0
  } else {
    set everywhere [lmap name $everywhere { if {$name ni $names} continue; set name }]
  }
}

foreach name $everywhere { puts "unconstrained in every mode: $name" }
if {[llength $everywhere]} { exit 1 }
puts "every endpoint is constrained in some mode"
