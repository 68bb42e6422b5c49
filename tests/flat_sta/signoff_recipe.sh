#!/bin/bash
# make signoff must fail when the flat timing check alone fails, and pass
# when nothing fails. The layouts are taken as built and every tool is
# replaced by a stand-in, so the test runs the recipe and nothing else.
set -u
cd "$(dirname "$0")/../.."
scratch=build/flat_sta/recipe
rm -rf "$scratch"
mkdir -p "$scratch"

# stand-in interpreter that fails on the flat timing script only
cat > "$scratch/python" <<'STUB'
#!/bin/sh
[ "$1" = scripts/flat_sta.py ] && { echo "flat_sta stand-in: timing fails"; exit 1; }
exit 0
STUB
chmod +x "$scratch/python"

run_signoff() {
    make --no-print-directory -o lane-final -o top-final signoff SIGNOFF=true OPENROAD_CHECK=true CROSSING_PROOF=true \
        PYTHON="$1" \
        >"$scratch/$2.log" 2>&1
}

failures=0
run_signoff "$PWD/$scratch/python" flat_fails
status=$?
if [ $status -ne 0 ] && grep -q 'flat_sta stand-in: timing fails' "$scratch/flat_fails.log"; then
    echo "signoff recipe test: failed with the flat timing check, as it must"
else
    echo "signoff recipe test: FAIL, status $status with the flat timing check failing (see $scratch/flat_fails.log)"
    failures=$((failures + 1))
fi
run_signoff true all_pass
status=$?
if [ $status -eq 0 ] && grep -q 'flat_sta.py' "$scratch/all_pass.log"; then
    echo "signoff recipe test: passed with every check passing, as it must"
else
    echo "signoff recipe test: FAIL, status $status with every check passing (see $scratch/all_pass.log)"
    failures=$((failures + 1))
fi
exit $((failures > 0))
