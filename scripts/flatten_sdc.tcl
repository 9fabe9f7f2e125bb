# Files that an SDC sources by a path from the project's root are written in its place.
# An absolute path, such as the sign-off's helper, is left as a source line.
proc inline {path out} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      puts $out "# $sourced"
      inline $sourced $out
    } else {
      puts $out $line
    }
  }
}

lassign $argv input output
set out [open $output.new w]
puts $out "# written by scripts/flatten_sdc.tcl from $input and the files that it sources"
inline $input $out
close $out
file rename -force $output.new $output
