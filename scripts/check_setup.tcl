# Set-up shared by the checks that read a database: the verdict of each item,
# the inputs named in the environment, and the block with its die

set failures 0
proc verdict {item ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

# Each name must be set in the environment and name a readable file, or the
# check fails at once under its title.
proc require_files {names title} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "FAIL setup: $name must name a readable file"
      puts "$title: FAIL"
      exit 1
    }
  }
}

# Reads a database and sets block, tech, dbu and die at the top level
proc read_block {file} {
  read_db $file
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::die [$::block getDieArea]
}
