# deliberate fault: the loads of scan_in[2] and scan_in[3] trade places, so chains 2 and 3 carry each other's pattern
# and scan_shift_sim must fail
set block [ord::get_db_block]
set first [[$block findBTerm "scan_in\[2\]"] getNet]
set second [[$block findBTerm "scan_in\[3\]"] getNet]
set first_loads [$first getITerms]
set second_loads [$second getITerms]
foreach iterm $first_loads {
  $iterm disconnect
  $iterm connect $second
}
foreach iterm $second_loads {
  $iterm disconnect
  $iterm connect $first
}
