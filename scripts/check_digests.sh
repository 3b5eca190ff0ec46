#!/usr/bin/env bash
# Release layout digests
#
# usage: check_digests.sh DIGESTS BUILD FILE...
# Compares each named DEF under BUILD with its digest in DIGESTS. A file that is missing, has
# no digest or differs fails the check.

set -uo pipefail
digests=$1
build=$2
shift 2

if [[ ! -r ${digests} ]]; then
  echo "FAIL digests: ${digests} can't be read"
  exit 1
fi
if [[ $# -eq 0 ]]; then
  echo "FAIL digests: no file named"
  exit 1
fi

status=0
for file in "$@"; do
  expected=$(awk -v name="${file}" '$1 !~ /^#/ && $2 == name {print $1}' "${digests}")
  if [[ -z ${expected} ]]; then
    echo "FAIL ${file}: no digest in ${digests}"
    status=1
    continue
  fi
  if [[ ! -r ${build}/${file} ]]; then
    echo "FAIL ${file}: ${build}/${file} is missing"
    status=1
    continue
  fi
  actual=$(md5sum < "${build}/${file}" | cut -d' ' -f1)
  if [[ ${actual} == "${expected}" ]]; then
    echo "PASS ${file}: ${actual}, as released"
  else
    echo "FAIL ${file}: ${actual}, released ${expected}"
    status=1
  fi
done
exit ${status}
