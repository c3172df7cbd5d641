# Sign-off reads the nominal extraction at every corner with its capacitance unit scaled by
# 1.12 at slow and 0.88 at fast, so sessions at those corners read a copy that does the same.
set spef_scales {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {file corner} {
  global spef_scales
  set scale [dict get $spef_scales $corner]
  if {$scale == 1.0} {
    return $file
  }
  set copy [file rootname $file]_$corner.spef
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $file]} {
    return $copy
  }
  set scratch $copy.[pid]
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $file > $scratch
  if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $scratch}]} {
    file delete $scratch
    error "$file has no capacitance unit of 1 PF to scale"
  }
  file rename -force $scratch $copy
  return $copy
}
