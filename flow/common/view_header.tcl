# View headers

# Put one comment line at the top of a written view
# The comment is given as the format opens it: "#" for LEF and SDC, "//"
# for Verilog and SPEF, "/*" for Liberty. The file is copied through a
# temporary file, because a SPEF can be too large to read whole.
proc add_view_header {file_name comment text} {
  switch -- $comment {
    "#" - "//" {
      set line "$comment $text"
    }
    "/*" {
      set line "/* $text */"
    }
    default {
      error "add_view_header: no comment syntax $comment for $file_name"
    }
  }
  set temporary $file_name.header
  set out [open $temporary w]
  puts $out $line
  set in [open $file_name]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $temporary $file_name
}
