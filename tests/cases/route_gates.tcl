source flow/common/checks.tcl

proc refused {label script} {
  if {[catch {uplevel 1 $script} result]} {
    puts "route gates: refuse $label ($result)"
    return 1
  }
  puts "route gates: FAIL accepted $label ($result)"
  return 0
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# BAD INPUTS
# A global route whose output stops before the final congestion report, one that ends with overflow, and
# a violation count asked of a session in which no detailed route ran.
set refusals 0
incr refusals [refused "a global route without its final report" {
  congestion_total [read_text tools/logs/global_route_cut_short.txt]
}]
incr refusals [refused "a global route that ends with overflow" {
  set overflow [congestion_total [read_text tools/logs/global_route_overflow.txt]]
  if {$overflow > 0} { error "$overflow gcell overflow" }
  set overflow
}]
incr refusals [refused "a session without a detailed route" {
  routed_violations /dev/null
}]
if {$refusals != 3} {
  puts "route gates: FAIL [expr {3 - $refusals}] of 3 bad inputs passed"
  exit 1
}
puts "route gates: PASS all 3 bad inputs refused"
