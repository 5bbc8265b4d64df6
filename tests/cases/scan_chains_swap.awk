# Chain file with two neighbouring flops swapped
#   awk -v chain=5 -v position=100 -f tests/cases/scan_chains_swap.awk chains.txt

/^chain / {
  current = $2
  index_in_chain = -1
}

# hold back the flop at position and print it after the next one
/^  / && current == chain {
  index_in_chain++
  if (index_in_chain == position) {
    held = $0
    next
  }
  if (index_in_chain == position + 1) {
    print
    print held
    swapped = 1
    next
  }
}

{ print }

END {
  if (!swapped) {
    print "scan_chains_swap: chain " chain " has no flops at " position " and " position + 1 > "/dev/stderr"
    exit 1
  }
}
