#!/usr/bin/env bash
# Short excerpt of a sign-off run's output for runs/signoff-excerpts.rst: the banner, each check's
# verdict line, the failing and open items under it, and the last line, each cut at 160 characters
# and indented for a literal block. Usage: scripts/signoff_excerpts.sh LOG [FIRST_LINE]
set -euo pipefail
log=$1
first=${2:-1}
tail -n +"$first" "$log" | awk '
  /^signoff [0-9.a-z]+: / { if (seen) exit; seen = 1; print; next }
  /^(PASS|FAIL|OPEN|N\/A) / { print; next }
  /^[[:space:]]+(fail|open) / { print; next }
  /^SIGNOFF / { print; exit }
' | cut -c1-160 | sed 's/^/    /'
