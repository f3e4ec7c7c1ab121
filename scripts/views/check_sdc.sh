#!/bin/bash
# usage: check_sdc.sh MODE ODB SPEF VIEW_SDC; the view must time exactly as the block's constraints in MODE
mode=$1
odb=$2
spef=$3
view=$4
openroad=${VIEW_OPENROAD:-openroad -no_init -no_splash -threads 4}
here=$(dirname "$0")

figures() {
    VIEW_MODE=$mode VIEW_ODB=$odb VIEW_SPEF=$spef VIEW_SDC=$1 $openroad -exit "$here/sdc_timing.tcl" 2>&1 \
        | grep -E '^sdc_timing: (FAIL|[a-z]+ (max|min) )' | sed 's/^sdc_timing: //'
}

block=$(figures "$here/../../constraints/rfe.sdc")
written=$(figures "$view")
if [ "$(echo "$block" | grep -c ' endpoints ')" -ne 2 ]; then
    echo "check_sdc: FAIL, the block's constraints gave no figures in mode $mode: $block"
    exit 1
fi
if [ "$block" != "$written" ]; then
    echo "check_sdc: MISS, $view times otherwise than the block's constraints in mode $mode"
    echo "check_sdc:   block: $(echo $block)"
    echo "check_sdc:   view:  $(echo $written)"
    echo "check_sdc: FAIL"
    exit 1
fi
echo "check_sdc: PASS, $view times as the block's constraints in mode $mode: $(echo $block)"
