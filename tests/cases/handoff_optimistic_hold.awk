$1 == "handoff:" && $2 == "slack" && $3 == "ing_record[169]" { $5 = sprintf("%.4f", $5 - 0.015); changed = 1 }
{ print }
END { if (!changed) { print "no slack line of ing_record[169]" > "/dev/stderr"; exit 1 } }
