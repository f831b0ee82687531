# SPEF with / as its divider

# Rewrite the divider and escape the slashes inside names
# A partition's SPEF from sign-off has | as its divider and / inside names,
# where the Verilog netlist has escaped slashes, so readers would match no
# net. A SPEF that already has / as its divider passes unchanged.
/^\*DIVIDER/ {
  divider = $2
  print "*DIVIDER /"
  next
}
/^\*NAME_MAP/ && divider != "/" {
  names = 1
}
names {
  gsub("/", "\\/")
  gsub("[" divider "]", "/")
}
{
  print
}
