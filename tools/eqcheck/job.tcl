# ARGUMENTS
array set arg {
  -top "" -rtl {} -parameter {} -netlist "" -stages "" -work ""
  -remove {} -hold {} -lib {} -threads 1 -budget 3600
}
foreach {key value} $argv {
  if {![info exists arg($key)]} {
    error "job.tcl: unknown argument $key"
  }
  set arg($key) $value
}

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so the
# job runs in the real folder and its inputs lie in in/ below it.
set work [file normalize $arg(-work)]
set inputs [file join $work in]
file delete -force $inputs
file mkdir $inputs

# REFERENCE
set ref_args [list --top $arg(-top) -o [file join $inputs ref.v] --findings [file join $inputs ref.findings]]
foreach parameter $arg(-parameter) {
  lappend ref_args -G $parameter
}
foreach lib $arg(-lib) {
  lappend ref_args --lib $lib
}
foreach port $arg(-remove) {
  lappend ref_args --remove-port $port
}
exec gatesyn ref {*}$ref_args {*}$arg(-rtl) >@stdout 2>@stderr

# NETLIST
# A copy without the removed outputs, which become inner wires, and without the taps,
# which have no pins.
set source [open $arg(-netlist)]
set text [read $source]
close $source
set split [expr {[string first ");" $text] + 2}]
set header [string range $text 0 $split-1]
set body [string range $text $split end]
foreach port $arg(-remove) {
  if {![regsub ",\\s*$port\\s*(?=\[,)\])" $header {} header]} {
    regsub "\\(\\s*$port\\s*,\\s*" $header "(" header
  }
  regsub "\\moutput\\s+((\\\[\[0-9:\]+\\\]\\s+)?$port;)" $body {wire \1} body
}
set text $header$body
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\S*\s+\S+\s*\(\);\s*$} $text {} text
set copy [open [file join $inputs net.v] w]
puts -nonewline $copy $text
close $copy

# STAGES
file copy [file normalize $arg(-stages)] [file join $inputs stages]

# JOB
set held {}
foreach pair $arg(-hold) {
  lassign [split $pair =] name value
  lappend held "$name: $value"
}
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$arg(-top)'"
puts $job "verilog_design2_top: '$arg(-top)'"
puts $job "liberty_files: \[[join [lmap lib $arg(-lib) {string cat \' $lib \'}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {[join $held {, }]}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $arg(-threads)"
puts $job "budget_wall_s: $arg(-budget)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
puts "job: [file join $work job.yaml]"
