#!/usr/bin/env bash
# verdict of make signoff: every step that was started has exactly one line in the steps table, marked pass
# usage: signoff_verdict.sh STEPS NAMES
#   STEPS  the table that scripts/make_signoff.sh writes: name, pass or FAIL, seconds, 's', last log line
#   NAMES  the names of the steps that it started, one a line
set -u
steps=${1:?signoff_verdict.sh: no steps table given}
names=${2:?signoff_verdict.sh: no step names given}
for file in "$steps" "$names"; do
  [ -s "$file" ] || { echo "make signoff: failed: $file is missing or empty"; exit 1; }
done
awk -v names="$names" '
  BEGIN {
    while ((getline name < names) > 0) if (name != "") { started[name] = 1; order[++count] = name }
  }
  # only the first two fields decide; the last log line after them is free text
  {
    if (NF < 4 || $4 != "s" || $3 !~ /^[0-9]+$/ || ($2 != "pass" && $2 != "FAIL")) { bad = bad " unparsed:" NR; next }
    if (!($1 in started)) { bad = bad " unstarted:" $1; next }
    seen[$1]++
    if ($2 != "pass") failed = failed " " $1
  }
  END {
    for (i = 1; i <= count; i++) {
      if (seen[order[i]] == 0) missing = missing " " order[i]
      else if (seen[order[i]] > 1) bad = bad " repeated:" order[i]
    }
    if (failed != "" || missing != "" || bad != "") {
      printf "make signoff: failed:%s%s%s%s\n", failed, (missing != "" ? " no result:" missing : ""), (bad != "" ? " table:" bad : ""), ""
      exit 1
    }
    printf "make signoff: every step passed (%d steps)\n", count
  }
' "$steps"
