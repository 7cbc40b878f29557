# parasitics written by this session, by file: time and size at writing
set written_parasitics {}

proc write_parasitics {stem} {
  global written_parasitics
  foreach corner {SS FF} {
    set file ${stem}_$corner.spef
    write_spef $file
    dict set written_parasitics $file [list [file mtime $file] [file size $file]]
  }
}

# Only files that this session extracted, and that nothing changed since, are read, so a
# file left by an earlier run never times this database.
proc read_parasitics {stem} {
  global written_parasitics
  foreach corner {SS FF} {
    set file ${stem}_$corner.spef
    if {![dict exists $written_parasitics $file]} {
      error "parasitics $file were not extracted in this session"
    }
    if {![file exists $file]} {
      error "parasitics $file are missing"
    }
    if {[list [file mtime $file] [file size $file]] ne [dict get $written_parasitics $file]} {
      error "parasitics $file changed after this session extracted them"
    }
    read_spef -corner $corner $file
  }
}
