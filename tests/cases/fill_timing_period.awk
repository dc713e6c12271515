$1 == "fill-timing:" && $2 == "period" && $3 == "core_clk" { $4 = sprintf("%.4f", 2 * $4); changed = 1 }
{ print }
END { if (!changed) { print "no period line of core_clk" > "/dev/stderr"; exit 1 } }
