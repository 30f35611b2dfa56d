# Constraints check: hand-off SDC files must stand alone
# usage: tclsh flow/views/check_constraints.tcl SDC...

# Object queries may hold a slash (pin and library cell names) or a dollar
# (register names), so their arguments are set aside before a line is read.
# The SDC commands that build object lists are the only commands allowed in
# brackets.
set query {\[get_(ports|pins|cells|nets|clocks|lib_cells|lib_pins)\s+(\{[^\}]*\}|[^\]\s]+)\]}
set lists {\[(list|all_inputs|all_outputs|all_clocks|all_registers)\M|\]}
set reading {^\s*(source|read_\w+|open|exec|file|glob|load|package|cd)\M}

set failures 0
foreach path $argv {
  set name [file tail $path]
  if {![file readable $path]} {
    puts "FAIL $name: not readable"
    incr failures
    continue
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set reads {}
  set paths {}
  set scripting {}
  set clocks 0
  set number 0
  foreach line $lines {
    incr number
    set bare [regsub -all $lists [regsub -all $query $line {}] {}]
    if {[regexp $reading $bare]} {
      lappend reads "$number: [string range [string trim $line] 0 59]"
    }
    if {[regexp {[/~]} $bare]} {
      lappend paths "$number: [string range [string trim $line] 0 59]"
    }
    if {![regexp {^\s*#} $bare] && [regexp {[$\[]} $bare]} {
      lappend scripting "$number: [string range [string trim $line] 0 59]"
    }
    if {[regexp {^\s*create_clock\M} $line]} {
      incr clocks
    }
  }

  set problems {}
  foreach {list text} [list $reads "a file read" $paths "a path" $scripting "a Tcl variable or command"] {
    if {[llength $list]} {
      lappend problems "$text on [llength $list] [expr {[llength $list] == 1 ? "line" : "lines"}] ([join [lrange $list 0 1] {; }])"
    }
  }
  if {$clocks == 0} {
    lappend problems "no create_clock"
  }
  if {[llength $problems]} {
    puts "FAIL $name: [join $problems {, }]"
    incr failures
  } else {
    puts "PASS $name: $clocks clocks in [llength $lines] lines, no file read, no path, no Tcl variable or command"
  }
}
if {[llength $argv] == 0} {
  puts "FAIL setup: no constraints file given"
  incr failures
}
puts "Constraints check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
