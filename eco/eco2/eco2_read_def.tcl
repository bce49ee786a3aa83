# Platform LEFs and a DEF of the block, for the eco2 scratch sessions

proc eco2_read_def {path copy} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
  read_lef $lef_dir/fakeram_256x64.lef

  # OpenROAD writes a soft partial placement blockage as "+ SOFT + PARTIAL",
  # which its own DEF reader refuses (DEFPARS-6543). The session reads a copy
  # with "+ PARTIAL" alone; the count of soft blockages is returned.
  set stream [open $path]
  set text [read $stream]
  close $stream
  set soft [regexp -all {\+ SOFT \+ PARTIAL} $text]
  regsub -all {\+ SOFT \+ PARTIAL} $text {+ PARTIAL} text
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  unset text
  read_def $copy
  return $soft
}
