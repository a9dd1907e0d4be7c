#!/usr/bin/env python3
"""Rewrite the removed-cell names of signoff/lanarkite_ra_c.toml's [frozen] except list.

flow/eco_c.tcl reports the cells of B that the patch left without loads, and removed, as
build/lanarkite_ra_c/reports/6_eco_r1_removed.txt. [frozen] placement counts a removed cell as a change,
so each is listed under except. Usage: scripts/frozen_except.py REMOVED_TXT [TOML]
"""
import sys
import textwrap

removed = [line.strip() for line in open(sys.argv[1]) if line.strip()]
if not removed:
    sys.exit(f"{sys.argv[1]}: no removed cells")
path = sys.argv[2] if len(sys.argv) > 2 else "signoff/lanarkite_ra_c.toml"
text = open(path).read()
head = "  # B's gates that lost every load"
tail = ']\nreason = "revision C changes'
if head not in text or tail not in text:
    sys.exit(f"{path}: the except list's removed-cell block was not found")
start = text.index(head)
end = text.index(tail)
names = ", ".join('"%s"' % name for name in removed) + ","
body = textwrap.fill(names, width=108, initial_indent="  ", subsequent_indent="  ",
                     break_long_words=False, break_on_hyphens=False)
block = ("  # B's gates that lost every load to the patch, written by scripts/frozen_except.py from\n"
         "  # flow/eco_c.tcl's 6_eco_r1_removed.txt\n" + body + "\n")
open(path, "w").write(text[:start] + block + text[end:])
print(f"{len(removed)} removed cells listed in {path}")
