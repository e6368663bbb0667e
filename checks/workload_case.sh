#!/usr/bin/env bash
# The workload case against its checksums at the commit whose sign-off set the grade's power
#
#   checks/workload_case.sh                 compare tests/cases/workload with checks/workload_case.sha256
#   checks/workload_case.sh --write COMMIT  write checks/workload_case.sha256 from that commit's case
set -euo pipefail
cd "$(dirname "$0")/.."
case_dir=tests/cases/workload
sums=checks/workload_case.sha256

if [[ ${1:-} == --write ]]; then
    commit=$2
    {
        echo "# sha256 of $case_dir at commit $commit, written by checks/workload_case.sh --write $commit"
        git ls-tree -r --name-only "$commit" -- "$case_dir" | while read -r path; do
            echo "$(git show "$commit:$path" | sha256sum | cut -d' ' -f1)  $path"
        done
    } > "$sums"
    exit
fi

test -s "$sums" || { echo "FAIL: no $sums"; exit 1; }
listed=$(grep -v '^#' "$sums" | awk '{print $2}' | sort)
present=$(find "$case_dir" -type f | sort)
if [[ $listed != "$present" ]]; then
    echo "FAIL: $case_dir holds other files than $sums lists"
    diff <(echo "$listed") <(echo "$present") || true
    exit 1
fi
grep -v '^#' "$sums" | sha256sum --check --strict --quiet || { echo "FAIL: $case_dir differs from $sums"; exit 1; }
echo "PASS $case_dir equal to $(grep -o 'commit [0-9a-f]*' "$sums" | head -1)"
