#!/usr/bin/env bash
# Rewrites STAMP only when the content of its inputs changes, so that make reruns a stage only then.
# An input FILE:A,B stands for the sections "# A" and "# B" of a settings file.
set -euo pipefail
stamp=$1
shift

digest() {
  for input in "$@"; do
    case $input in
      *:*)
        file=${input%%:*}
        awk -v wanted=",${input#*:}," '/^# [A-Z]+$/ { keep = index(wanted, "," substr($0, 3) ",") > 0 } keep' "$file"
        ;;
      *)
        cat "$input"
        ;;
    esac
  done | sha256sum
}

sum=$(digest "$@")
if [[ ! -f $stamp || $(cat "$stamp") != "$sum" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
