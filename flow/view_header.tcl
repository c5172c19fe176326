# the first line of a hand-off view names the make target that rebuilds it, in place of the tool's own stamp
proc view_header {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub {^(#|/\*) generated-by:[^\n]*\n} $text {} text
  set file [open $path w]
  puts -nonewline $file "$comment\n$text"
  close $file
}
