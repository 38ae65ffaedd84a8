#!/bin/sh
# scripts/withdrawn_macro.sh FILE...: fails if any file names the withdrawn macro, or can't be read
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
if [ $# -eq 0 ]; then
  echo "FAIL: no files to search"
  exit 1
fi
failed=0
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: $file can't be read"
    failed=1
  elif grep -a -q -F "$withdrawn" "$file"; then
    echo "FAIL: $file names $withdrawn"
    failed=1
  else
    echo "pass: $file"
  fi
done
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "$withdrawn is absent from $# files"
