#!/usr/bin/env bash
# run one simulation binary once per test; each run must report a pass
set -uo pipefail
binary=$1
shift
images=${BUILD:-build}/ctl/images
logs=$(dirname "$binary")
failed=0
for test in "$@"; do
    image=
    case $test in
        flash_good|flash_host) image=$images/good.hex ;;
        flash_crc) image=$images/crc.hex ;;
        flash_magic) image=$images/magic.hex ;;
        flash_version) image=$images/version.hex ;;
        flash_length) image=$images/length.hex ;;
    esac
    log=$logs/$test.log
    timeout 900 "$binary" +test="$test" ${image:++image=$image} +words="$images/good_words.txt" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx "1 passed, 0 failed" "$log"; then
        grep -E "^tb_" "$log"
    else
        echo "FAIL: $test (exit $status), log $log"
        grep -E "FAIL|Error|error" "$log" | head -20
        failed=1
    fi
done
exit $failed
