#!/bin/bash
# Machine and reset tests at two, three and four MAC lanes

set -uo pipefail
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/flow}
VIEWS=$BUILD/views
OUT=$BUILD/lanes
LANES=${LANES:-"2 3 4"}
TESTS=${TESTS:-"stator_current saliency high_speed settle_commit neutral_sum high_saliency injection_drift leg_resistance stator_resistance volt_second_limit torque_map"}
BUILD_JOBS=${BUILD_JOBS:-4}
PERIOD_NS=12.82
SRAM_MACROS="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
mkdir -p "$OUT"
status=0

# The SRAM models are the sign-off bench's, from make views.
MODELS=""
for macro in $SRAM_MACROS; do
  if [ ! -f "$VIEWS/$macro.v" ]; then
    echo "lanes: $VIEWS/$macro.v is missing (run make views BUILD=$BUILD)"
    exit 1
  fi
  MODELS="$MODELS $VIEWS/$macro.v"
done

# Model the kit's clock gate as its Liberty states it: a latch open while CLK is low, ANDed with CLK.
cat > "$OUT/clock_gate_cell.sv" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (output wire GCLK, input wire SCE, input wire GATE, input wire CLK);
  logic enable_latched;
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

build() {
  local folder=$1 top=$2 bench=$3 lanes=$4
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -j "$BUILD_JOBS" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= \
    -DAVESTA_MAC_LANES="$lanes" --x-initial unique --x-assign unique -CFLAGS -O0 \
    --top-module "$top" --Mdir "$folder/obj" -o "$top" \
    $FILES "$OUT/clock_gate_cell.sv" $MODELS "$bench" > "$folder/build.log" 2>&1
}

# Pass only on a last line of BENCH PASS, no BENCH FAIL and the lane count asked for.
judge() {
  local log=$1 lanes=$2
  if ! grep -q "MAC_LANES $lanes\b" "$log"; then
    echo "built with another lane count"
  elif grep -q "BENCH FAIL" "$log"; then
    grep -m1 "BENCH FAIL" "$log" | cut -c1-220
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "no BENCH PASS at the end"
  else
    echo "PASS"
  fi
}

for lanes in $LANES; do
  folder=$OUT/lanes$lanes

  # testbench with the machine tests
  echo "lanes: building tb/avesta_engine_tb.sv at $lanes lanes"
  if ! build "$folder/bench" avesta_engine_tb tb/avesta_engine_tb.sv "$lanes"; then
    grep -m3 "%Error" "$folder/bench/build.log"
    for test in $TESTS; do
      echo "lanes: $lanes lanes, $test: FAIL (the testbench does not build, see $folder/bench/build.log)"
    done
    status=1
  else
    for test in $TESTS; do
      log=$folder/$test.log
      "$folder/bench/obj/avesta_engine_tb" +test="$test" +period_ns=$PERIOD_NS > "$log" 2>&1
      verdict=$(judge "$log" "$lanes")
      if [ "$verdict" = PASS ]; then
        echo "lanes: $lanes lanes, $test: PASS"
      else
        echo "lanes: $lanes lanes, $test: FAIL ($verdict), see $log"
        status=1
      fi
    done
  fi

  # reset check at the SRAM pins
  echo "lanes: building tb/reset_pins_tb.sv at $lanes lanes"
  if ! build "$folder/reset_pins" reset_pins_tb tb/reset_pins_tb.sv "$lanes"; then
    grep -m3 "%Error" "$folder/reset_pins/build.log"
    echo "lanes: $lanes lanes, reset_pins: FAIL (the testbench does not build, see $folder/reset_pins/build.log)"
    status=1
  else
    log=$folder/reset_pins.log
    "$folder/reset_pins/obj/reset_pins_tb" > "$log" 2>&1
    verdict=$(judge "$log" "$lanes")
    if [ "$verdict" = PASS ]; then
      echo "lanes: $lanes lanes, reset_pins: PASS"
    else
      echo "lanes: $lanes lanes, reset_pins: FAIL ($verdict), see $log"
      status=1
    fi
  fi
done

if [ $status -ne 0 ]; then
  echo "lanes: FAIL"
else
  echo "lanes: PASS"
fi
exit $status
