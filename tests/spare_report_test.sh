#!/bin/bash
# Faults against scripts/spare_report.tcl: tests/spare_report_test.sh GOOD_DB SCRATCH_DIR
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 GOOD_DB SCRATCH_DIR" >&2
    exit 2
fi
good=$(realpath -e "$1") || { echo "SPARE TEST FAIL: no database $1"; exit 1; }
scratch=$(realpath -m "$2")
cd "$(dirname "$0")/.."
command -v openroad > /dev/null || { echo "SPARE TEST FAIL: no openroad on PATH"; exit 1; }
mkdir -p "$scratch"
failures=0

# Edits
# Each case reads the good database, makes one change and writes CASE.odb. The spare taken in the rewired case
# reads a functional net and drives the functional input that used to read it; its list is written here by
# name, not read back from the database. The database refuses to rewire a dont_touch cell or net, so the flag
# is cleared for the edit and set again before writing.
cat > "$scratch/edit.tcl" <<'TCL'
read_db $::env(GOOD)
set block [ord::get_db_block]
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in the good database"
    }
    return $inst
}
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set locked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend locked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $locked {
        $object setDoNotTouch 1
    }
}
proc functional_input {block} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] || [string match *DF* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
    }
    error "no functional input pin"
}
switch $::env(CASE) {
    floating {
        rewire [[spare spare_r3c4_nand2_1] findITerm A] NULL
    }
    unpowered {
        set inst [spare spare_r3c4_nor2_0]
        $inst setDoNotTouch 0
        [$inst findITerm VDD] disconnect
        $inst setDoNotTouch 1
    }
    read {
        set load [functional_input $block]
        set net [odb::dbNet_create $block eco_read]
        rewire $load $net
        rewire [[spare spare_r1c1_inv_0] findITerm Y] $net
    }
    other_island {
        rewire [[spare spare_r0c1_xor2_0] findITerm B] [$block findNet spare_r0c2_lo]
    }
    rewired {
        set load [functional_input $block]
        set old [$load getNet]
        set net [odb::dbNet_create $block eco_spare_y]
        rewire $load $net
        set inst [spare spare_r3c5_aoi21_0]
        rewire [$inst findITerm A1] $old
        rewire [$inst findITerm Y] $net
        set names [open $::env(SCRATCH)/functional.txt w]
        puts $names "[[$load getInst] getName] [$old getName]"
        close $names
        set list [open $::env(SCRATCH)/rewired_taken.txt w]
        puts $list "# Rewired spare"
        puts $list "spare_r3c5_aoi21_0 A1=[$old getName] A2=spare_r3c5_lo B=spare_r3c5_lo Y=eco_spare_y"
        close $list
        set list [open $::env(SCRATCH)/wrong_net_taken.txt w]
        puts $list "spare_r3c5_aoi21_0 A1=spare_r3c5_lo A2=spare_r3c5_lo B=spare_r3c5_lo Y=eco_spare_y"
        close $list
    }
    no_spares {
        set nets {}
        foreach net [$block getNets] {
            if {[string match spare_* [$net getName]]} {
                $net setDoNotTouch 0
                lappend nets $net
            }
        }
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}
write_db $::env(SCRATCH)/$::env(CASE).odb
TCL

for edit in floating unpowered read other_island rewired no_spares; do
    rm -f "$scratch/$edit.odb"
    if ! CASE=$edit GOOD=$good SCRATCH=$scratch timeout 300 openroad -no_init -exit "$scratch/edit.tcl" \
        > "$scratch/edit_$edit.log" 2>&1 || [ ! -f "$scratch/$edit.odb" ]; then
        echo "SPARE TEST FAIL: edit $edit: $(tail -1 "$scratch/edit_$edit.log")"
        exit 1
    fi
done

# Taken lists
empty=flow/spares_taken.txt
printf 'spare_r0c0_inv_0 A\n' > "$scratch/unreadable_taken.txt"
printf 'spare_r0c0_inv_9 A=spare_r0c0_lo Y=x\n' > "$scratch/unknown_taken.txt"
read -r cell functional < "$scratch/functional.txt"
printf '%s A=x\n' "$cell" > "$scratch/not_spare_taken.txt"

# Run one case: NAME DATABASE TAKEN_LIST EXPECTED [TEXT]
# EXPECTED is PASS or FAIL; a failing case must also print TEXT, so that it fails for the planted reason.
run() {
    local name=$1 database=$2 taken=$3 expected=$4 text=${5:-}
    local log=$scratch/$name.log status=0
    BUILD_DIR=$scratch/$name SPARE_INPUT=$database SPARE_TAKEN=$taken timeout 300 \
        openroad -no_init -exit scripts/spare_report.tcl > "$log" 2>&1 || status=$?
    local result
    result=$(grep -E '^SPARE REPORT (PASS|FAIL)' "$log" | tail -1)
    local verdict=wrong
    if [ "$expected" = PASS ]; then
        if [ $status -eq 0 ] && [[ $result == "SPARE REPORT PASS"* ]] &&
            [ "$(tail -1 "$scratch/$name/reports/spares.rpt" 2> /dev/null)" = "$result" ]; then
            verdict=ok
        fi
    elif [ $status -ne 0 ] && [[ $result != "SPARE REPORT PASS"* ]] && grep -qF -- "$text" "$log"; then
        verdict=ok
    fi
    [ -n "$result" ] || result="exit $status, $(tail -1 "$log")"
    printf '%-5s %-14s expect %-4s %s\n' "$verdict" "$name" "$expected" "$result"
    if [ -n "$text" ]; then
        printf '      %s\n' "$(grep -m1 -F -- "$text" "$log" || echo "no line with: $text")"
    fi
    [ $verdict = ok ] || failures=$((failures + 1))
}

run good "$good" $empty PASS
run floating "$scratch/floating.odb" $empty FAIL "spare_r3c4_nand2_1/A floats"
run unpowered "$scratch/unpowered.odb" $empty FAIL "spare_r3c4_nor2_0/VDD is on no net, not VDD"
run read "$scratch/read.odb" $empty FAIL "spare_r1c1_inv_0/Y drives eco_read, read by"
run other_island "$scratch/other_island.odb" $empty FAIL "spare_r0c1_xor2_0/B is on spare_r0c2_lo, not spare_r0c1_lo"
run wrong_net "$scratch/rewired.odb" "$scratch/wrong_net_taken.txt" FAIL \
    "spare_r3c5_aoi21_0/A1 is on $functional, listed as spare_r3c5_lo"
run rewired "$scratch/rewired.odb" "$scratch/rewired_taken.txt" PASS
run unlisted "$scratch/rewired.odb" $empty FAIL "spare_r3c5_aoi21_0/Y drives eco_spare_y, read by"
run unreadable "$good" "$scratch/unreadable_taken.txt" FAIL 'cannot read "A"'
run unknown "$good" "$scratch/unknown_taken.txt" FAIL "no instance spare_r0c0_inv_9"
run not_spare "$good" "$scratch/not_spare_taken.txt" FAIL "$cell is no spare name"
run no_spares "$scratch/no_spares.odb" $empty FAIL "FAIL no spare cells"
run no_database "$scratch/missing.odb" $empty FAIL "no file $scratch/missing.odb"

if [ $failures -gt 0 ]; then
    echo "SPARE TEST FAIL: $failures cases"
    exit 1
fi
echo "SPARE TEST PASS: 13 cases"
