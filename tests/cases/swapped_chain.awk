# Swaps the flops at positions `position` and `position + 1` of chain `chain`.
$1 == chain && $2 == position {
  held = $3
  next
}
$1 == chain && $2 == position + 1 {
  print chain, position, $3
  print chain, position + 1, held
  swapped = 1
  next
}
{ print }
END {
  if (!swapped) {
    print "no chain " chain " position " position + 1 > "/dev/stderr"
    exit 1
  }
}
