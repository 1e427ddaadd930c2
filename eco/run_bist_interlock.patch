Release 1.1: a RUN packet and a BIST start that meet are interlocked (R19)

A RUN that acts in a cycle refuses that cycle's BIST start, which sets
BISTBUSY, and a RUN performed in the cycle in which BIST starts sets RUNBUSY.
The bench gains the run start_meet, which sweeps the bist_start edge from four
cycles before to four after a RUN packet and sends the two packets back to back
and one cycle apart, each case with the outcome that the reference model gives.
Apply with patch -p1 to a copy of the release 1.0 tree (make eco-tree).

--- a/rtl/dsp_tile.sv
+++ b/rtl/dsp_tile.sv
@@ -358,6 +358,7 @@
     .start_req      (bist_start_req),
     .start_pin      (bist_start),
     .core_halted    (core_halted),
+    .run_req        (run_req),
     .busy_err       (bist_busy_err),
     .running        (bist_running),
     .status         (bist_status),
--- a/rtl/fab.sv
+++ b/rtl/fab.sv
@@ -172,7 +172,8 @@
 
   assign error_set[0] = dma_dm_bist_err | dma_pm_bist_err;
   assign error_set[1] = local_go & (head_read ? !is_readable : !is_writable);
-  assign error_set[2] = local_write & is_run & !run_allowed;
+  // a RUN performed in the cycle in which BIST starts finds BIST running
+  assign error_set[2] = (local_write & is_run & !run_allowed) | (run_req & bist_running);
   assign error_set[3] = bist_busy_err;
   assign error_set[4] = err_pcstack;
   assign error_set[5] = err_loopstack;
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -5,6 +5,7 @@
   input  logic        start_req,
   input  logic        start_pin,
   input  logic        core_halted,
+  input  logic        run_req,
   output logic        busy_err,
   output logic        running,
   output logic [63:0] status,
@@ -43,8 +44,9 @@
     start_prev <= start_sync;
   end
 
+  // a RUN that acts in this cycle has the core: the start is refused
   assign start_any = start_req | (start_sync & !start_prev);
-  assign start_go = start_any & core_halted & !bist_sel;
+  assign start_go = start_any & core_halted & !bist_sel & !run_req;
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/tb/mem_unit_tb.sv
+++ b/tb/mem_unit_tb.sv
@@ -197,6 +197,7 @@
     .start_req   (bist_start_req),
     .start_pin   (bist_start),
     .core_halted (core_halted),
+    .run_req     (run_req),
     .busy_err    (bist_busy_err),
     .running     (bist_running),
     .status      (bist_status),
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -1640,6 +1640,214 @@
     check_bist_status(14'd0, seen - request, "in the register test");
   endtask
 
+  // RUN packet against a BIST start, cases and outcomes from the reference model
+
+  logic [31:0] meet_outcome [0:31];
+  bit          meet_watch = 1'b0;
+  bit          meet_overlap;
+  int          meet_run_fall;
+  int          meet_bist_fall;
+  string       meet_name;
+
+  // every case starts with bist_done high, and bist_done changes only when a run
+  // starts or ends, so bist_done low marks a BIST run without reaching inside the tile
+  always @(negedge clk) begin
+    if (meet_watch) begin
+      if (evt_halted === 1'b0 && meet_run_fall < 0)
+        meet_run_fall = cycle;
+      if (bist_done === 1'b0 && meet_bist_fall < 0)
+        meet_bist_fall = cycle;
+      if (evt_halted === 1'b0 && bist_done === 1'b0 && !meet_overlap) begin
+        meet_overlap = 1'b1;
+        fail($sformatf("%s: the core runs while BIST runs", meet_name));
+      end
+    end
+  end
+
+  task automatic meet_case(input logic [31:0] outcome, output bit passed);
+    bit          by_pin;
+    bit          run_acts;
+    int          offset;
+    int          run_edge;
+    int          bist_edge;
+    int          raised;
+    int          seen;
+    int          errors_before;
+    logic [5:0]  error;
+    logic [63:0] bist_before;
+    logic [63:0] status;
+    string       name;
+    string       actor;
+    string       verdict;
+    string       timing;
+
+    by_pin = outcome[31:24] == 8'd1;
+    run_acts = outcome[15:8] == 8'd1;
+    offset = $signed(outcome[23:16]);
+    error = outcome[5:0];
+    if (by_pin)
+      name = $sformatf("pin %0d", offset);
+    else
+      name = $sformatf("packet %0d", offset);
+    if (run_acts)
+      actor = "RUN";
+    else
+      actor = "BIST";
+    meet_name = name;
+    passed = 1'b0;
+    seen = -1;
+    if (outcome[31:24] != 8'd1 && outcome[31:24] != 8'd2 || outcome[15:8] != 8'd1 && outcome[15:8] != 8'd2
+        || outcome[7:6] != 2'd0 || !by_pin && offset == 0) begin
+      fail($sformatf("start_meet: outcome word %08h cannot be run", outcome));
+      return;
+    end
+
+    // core halted, BIST idle after a pass, ERROR clear, JUMP 0x000 at PM 0x000
+    if (evt_halted !== 1'b1 || bist_done !== 1'b1 || bist_fail !== 1'b0)
+      fail($sformatf("%s: core or BIST not idle before the case", name));
+    fabric.write(PM_BASE, jump(10'h000));
+    fabric.read_check(PM_BASE, jump(10'h000), '1, {name, ": "});
+    fabric.clear_errors();
+    expect_error_bits(6'd0, {"before ", name});
+    fabric.read(ADDR_BIST_STATUS, bist_before);
+    check_word({"BIST_STATUS before ", name}, bist_before, 64'h1, 64'h7);
+    fabric.read(ADDR_CORE_STATUS, status);
+    check_word({"CORE_STATUS before ", name}, status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
+    fabric.drain();
+
+    errors_before = error_count;
+    meet_run_fall = -1;
+    meet_bist_fall = -1;
+    meet_overlap = 1'b0;
+    meet_watch = 1'b1;
+
+    if (by_pin) begin
+      fork
+        begin
+          step(offset < 0 ? -offset : 0);
+          fabric.run(10'h000);
+          run_edge = fabric.last_accept_cycle;
+        end
+        begin
+          step(offset > 0 ? offset : 0);
+          pulse_bist_pin(raised);
+          bist_edge = raised + 1;
+        end
+      join
+    end else if (offset < 0) begin
+      fabric.bist_start();
+      bist_edge = fabric.last_accept_cycle;
+      step(-offset - 1);
+      fabric.run(10'h000);
+      run_edge = fabric.last_accept_cycle;
+    end else begin
+      fabric.run(10'h000);
+      run_edge = fabric.last_accept_cycle;
+      step(offset - 1);
+      fabric.bist_start();
+      bist_edge = fabric.last_accept_cycle;
+    end
+    if (bist_edge - run_edge != offset)
+      fail($sformatf("%s: BIST start edge %0d and RUN edge %0d are %0d apart", name, bist_edge, run_edge,
+                     bist_edge - run_edge));
+    step(BIST_START_LATENCY);
+
+    if (run_acts) begin
+      if (meet_run_fall < 0)
+        fail($sformatf("%s: the core did not start", name));
+      if (meet_bist_fall >= 0)
+        fail($sformatf("%s: BIST started", name));
+      fabric.read(ADDR_CORE_STATUS, status);
+      check_word({"CORE_STATUS ", name}, status, status_word(0, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
+      fabric.read_check(ADDR_BIST_STATUS, bist_before, '1, {name, ": "});
+      expect_error_bits(error, name);
+      stop_program(name);
+      fabric.read(ADDR_CORE_STATUS, status);
+      check_word({"CORE_STATUS after ", name}, status, status_word(1, 0, 0, 0, 0, 10'h000, 0, 0));
+    end else begin
+      if (meet_bist_fall < 0)
+        fail($sformatf("%s: BIST did not start", name));
+      if (meet_run_fall >= 0)
+        fail($sformatf("%s: the core started", name));
+      fabric.read(ADDR_CORE_STATUS, status);
+      check_word({"CORE_STATUS ", name}, status, status_word(1, 0, 0, 0, 0, 0, 0, 0), NOT_PC);
+      fabric.read_check(ADDR_BIST_STATUS, 64'h2, 64'h7, {name, ": "});
+      if (bist_done === 1'b0)
+        wait_bist_done(bist_edge, name, seen);
+      check_bist_status(14'd0, seen - bist_edge, name);
+      expect_error_bits(error, name);
+    end
+    fabric.drain();
+    meet_watch = 1'b0;
+
+    // after a miss, leave neither the core nor BIST running for the next case
+    if (evt_halted !== 1'b1)
+      stop_program({name, " clean-up"});
+    if (bist_done !== 1'b1)
+      wait_bist_done(bist_edge, {name, " clean-up"}, seen);
+
+    passed = error_count == errors_before;
+    if (passed)
+      verdict = "pass";
+    else
+      verdict = "FAIL";
+    timing = "";
+    if (meet_run_fall >= 0)
+      timing = $sformatf(", evt_halted fell %0d cycles after the RUN edge", meet_run_fall - run_edge);
+    if (meet_bist_fall >= 0)
+      timing = {timing, $sformatf(", bist_done fell %0d cycles after the BIST start edge", meet_bist_fall - bist_edge)};
+    $display("start_meet %s: RUN edge %0d, BIST start edge %0d, %s expected to act%s: %s",
+             name, run_edge, bist_edge, actor, timing, verdict);
+  endtask
+
+  task automatic test_start_meet();
+    string path;
+    string missed;
+    bit    passed;
+    int    count;
+    int    request;
+    int    seen;
+
+    path = "tests/cases/start_meet/outcomes.hex";
+    if (!file_exists(path)) begin
+      fail($sformatf("%s is missing", path));
+      return;
+    end
+    for (int i = 0; i < 32; i++)
+      meet_outcome[i] = 32'hEEEEEEEE;
+    $readmemh(path, meet_outcome);
+
+    // a passing run first, so that bist_done is high when the first case starts
+    fabric.bist_start();
+    request = fabric.last_accept_cycle;
+    wait_bist_done(request, "BIST before the cases", seen);
+    check_bist_status(14'd0, seen - request, "before the cases");
+
+    count = 0;
+    missed = "";
+    for (int i = 0; i <= 32; i++) begin
+      if (i == 32) begin
+        fail($sformatf("%s has no end word", path));
+        break;
+      end
+      if (meet_outcome[i] === 32'hFFFFFFFF)
+        break;
+      if (meet_outcome[i] === 32'hEEEEEEEE || $isunknown(meet_outcome[i])) begin
+        fail($sformatf("%s ends without its end word", path));
+        break;
+      end
+      meet_case(meet_outcome[i], passed);
+      if (!passed)
+        missed = {missed, " ", meet_name};
+      count++;
+    end
+    if (count == 0)
+      fail($sformatf("%s holds no case", path));
+    if (missed == "")
+      missed = " none";
+    $display("start_meet: %0d cases, failed:%s", count, missed);
+  endtask
+
   // main sequence
 
   initial begin
@@ -1679,6 +1887,7 @@
       "reset":     test_reset();
       "overlay":   test_overlay();
       "csr":       test_csr();
+      "start_meet": test_start_meet();
       default:     fail($sformatf("unknown test '%s'", test_name));
     endcase
 
--- a/model/spitfire.py
+++ b/model/spitfire.py
@@ -25,6 +25,8 @@
 PRIORITY_ALU = 3
 PRIORITY_LDI = 4
 
+ERROR_RUNBUSY = 1 << 2
+ERROR_BISTBUSY = 1 << 3
 ERROR_PCSTACK = 1 << 4
 ERROR_LOOPSTACK = 1 << 5
 
@@ -592,3 +594,15 @@
         last_slot = len(run.slots)
     stalls = sum(1 for slot in cache_misses(run) if first_slot < slot <= last_slot)
     return last_slot - first_slot + stalls
+
+
+# a RUN packet meets a BIST start while the core is halted and BIST is idle.
+# run_edge is the rising edge that accepts the RUN packet, and bist_edge the
+# first one that samples bist_start high or the one that accepts a BIST_START
+# packet. a pin sampled on the accepting edge loses to the RUN
+def start_meet(run_edge, bist_edge, by_pin):
+    if not by_pin and bist_edge == run_edge:
+        raise ModelError('the write channel accepts one packet a cycle')
+    if bist_edge < run_edge:
+        return 'bist', ERROR_RUNBUSY
+    return 'run', ERROR_BISTBUSY
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,7 +7,7 @@
 import textwrap
 
 from programs import all_cases, FIR_TAPS, FIR_SAMPLES
-from spitfire import cache_misses, estimate_cycles
+from spitfire import cache_misses, estimate_cycles, start_meet
 
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, 'tests', 'cases')
@@ -16,6 +16,12 @@
 HEX_LINES = 4096
 MODEL_ENTRIES = range(8, 17)
 
+# BIST start edge minus the RUN packet's accepting edge
+START_MEET = [('pin', offset) for offset in range(-4, 5)] + [('packet', offset) for offset in (-1, 1, -2, 2)]
+START_SOURCE = {'pin': 1, 'packet': 2}
+START_ACTING = {'run': 1, 'bist': 2}
+END_WORD = 0xFFFFFFFF
+
 README = """\
 Test cases
 ==========
@@ -66,6 +72,25 @@
 16 unless the case names one, and the interrupt case with the line raised in
 every slot from 0 to 160, and fails if any expected word changes.
 
+The folder ``start_meet`` holds ``outcomes.hex`` for the bench run
+``+test=start_meet``, in which a RUN packet meets a BIST start. It has one
+32-bit word per case and ends with the word FFFFFFFF.
+
+===== ==========================================================================
+Bits  Meaning
+===== ==========================================================================
+31:24 BIST start by the ``bist_start`` pin (1) or by a BIST_START packet (2)
+23:16 BIST start edge minus the edge that accepts the RUN packet, in two's
+      complement
+15:8  request that acts, RUN (1) or BIST (2)
+7:0   ERROR expected after the case
+===== ==========================================================================
+
+The BIST start edge is the first rising edge that samples ``bist_start`` high,
+or the edge that accepts the BIST_START packet. Every case starts with the core
+halted, BIST idle after a passing run, ERROR clear and ``JUMP 0x000`` at PM
+address 0x000.
+
 {table}
 
 {fir}
@@ -175,6 +200,17 @@
     return ''
 
 
+def start_meet_text():
+    lines = [HEADER]
+    for source, offset in START_MEET:
+        acting, error = start_meet(0, offset, source == 'pin')
+        refused = 'BIST start' if acting == 'run' else 'RUN'
+        lines.append(f'// {source} at {offset:+d}: {acting.upper()} acts, {refused} refused\n')
+        lines.append(f'{START_SOURCE[source]:02x}{offset & 0xFF:02x}{START_ACTING[acting]:02x}{error:02x}\n')
+    lines.append(f'{END_WORD:08x}\n')
+    return ''.join(lines)
+
+
 def write_cases(folder, verbose):
     summaries = []
     for case in all_cases():
@@ -186,7 +222,11 @@
         for name, text in files.items():
             with open(os.path.join(folder, case.name, name), 'w', newline='\n') as handle:
                 handle.write(text)
+    os.makedirs(os.path.join(folder, 'start_meet'), exist_ok=True)
+    with open(os.path.join(folder, 'start_meet', 'outcomes.hex'), 'w', newline='\n') as handle:
+        handle.write(start_meet_text())
     if verbose:
+        print(f'start_meet: {len(START_MEET)} cases')
         print(fir_text(summaries))
     text = README.replace('{table}', case_table(summaries)).replace('{fir}', fir_text(summaries))
     with open(os.path.join(folder, 'README.rst'), 'w', newline='\n') as handle:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,8 @@
 import programs
 from asm import Program, disassemble
 from spitfire import (Tile, UndefinedState, ModelError, AddressGenerator, alu, multiply,
-                      cache_misses, estimate_cycles, signed, ERROR_LOOPSTACK, ERROR_PCSTACK)
+                      cache_misses, estimate_cycles, signed, start_meet, ERROR_LOOPSTACK, ERROR_PCSTACK,
+                      ERROR_RUNBUSY, ERROR_BISTBUSY)
 
 HERE = os.path.dirname(os.path.abspath(__file__))
 REPOSITORY = os.path.dirname(HERE)
@@ -886,6 +887,46 @@
         'if gt: r1 = fmul r2, r3; r4 = fadd r5, r6; r7 = dm[i1 += m2]; pm[i2 += m1] = r3')
 
 
+# RUN packet against a BIST start
+
+@pytest.mark.parametrize('offset, acting, error', [
+    (-4, 'bist', ERROR_RUNBUSY),
+    (-2, 'bist', ERROR_RUNBUSY),
+    (-1, 'bist', ERROR_RUNBUSY),
+    (0, 'run', ERROR_BISTBUSY),
+    (1, 'run', ERROR_BISTBUSY),
+    (4, 'run', ERROR_BISTBUSY),
+])
+def test_pin_edge_against_run(offset, acting, error):
+    assert start_meet(100, 100 + offset, by_pin=True) == (acting, error)
+
+
+@pytest.mark.parametrize('gap', [1, 2])
+@pytest.mark.parametrize('first', ['run', 'bist'])
+def test_first_packet_accepted_acts(first, gap):
+    run_edge, bist_edge = (20, 20 + gap) if first == 'run' else (20 + gap, 20)
+    refused = ERROR_BISTBUSY if first == 'run' else ERROR_RUNBUSY
+    assert start_meet(run_edge, bist_edge, by_pin=False) == (first, refused)
+
+
+def test_two_packets_on_one_edge_are_rejected():
+    with pytest.raises(ModelError, match='one packet a cycle'):
+        start_meet(7, 7, by_pin=False)
+
+
+def test_start_meet_cases():
+    words = [line for line in gen_cases.start_meet_text().splitlines() if not line.startswith('//')]
+    assert words[-1] == 'ffffffff'
+    seen = []
+    for word in words[:-1]:
+        value = int(word, 16)
+        source, offset, acting, error = value >> 24, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF
+        offset -= 256 if offset & 0x80 else 0
+        seen.append((source, offset))
+        assert (acting, error) == ((2, ERROR_RUNBUSY) if offset < 0 else (1, ERROR_BISTBUSY))
+    assert seen == [(1, offset) for offset in range(-4, 5)] + [(2, -1), (2, 1), (2, -2), (2, 2)]
+
+
 # generator checks on bad cases
 
 def bad_case(build, **options):
@@ -953,3 +994,13 @@
                             capture_output=True, text=True)
     assert result.returncode == 1
     assert 'hazard/expect.hex' in result.stdout
+
+
+def test_check_fails_without_the_start_meet_folder(tmp_path):
+    copy = tmp_path / 'cases'
+    shutil.copytree(os.path.join(REPOSITORY, 'tests', 'cases'), copy)
+    shutil.rmtree(copy / 'start_meet')
+    result = subprocess.run([sys.executable, GENERATOR, '--check', '--out', str(copy)],
+                            capture_output=True, text=True)
+    assert result.returncode == 1
+    assert 'start_meet' in result.stdout
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
    "+test=bist_fail",
    "+test=reset",
    "+test=overlay",
-   "+test=csr"
+   "+test=csr",
+   "+test=start_meet"
   ]
  },
  "spec": "doc/interface.rst",
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,25 @@
 16 unless the case names one, and the interrupt case with the line raised in
 every slot from 0 to 160, and fails if any expected word changes.
 
+The folder ``start_meet`` holds ``outcomes.hex`` for the bench run
+``+test=start_meet``, in which a RUN packet meets a BIST start. It has one
+32-bit word per case and ends with the word FFFFFFFF.
+
+===== ==========================================================================
+Bits  Meaning
+===== ==========================================================================
+31:24 BIST start by the ``bist_start`` pin (1) or by a BIST_START packet (2)
+23:16 BIST start edge minus the edge that accepts the RUN packet, in two's
+      complement
+15:8  request that acts, RUN (1) or BIST (2)
+7:0   ERROR expected after the case
+===== ==========================================================================
+
+The BIST start edge is the first rising edge that samples ``bist_start`` high,
+or the edge that accepts the BIST_START packet. Every case starts with the core
+halted, BIST idle after a passing run, ERROR clear and ``JUMP 0x000`` at PM
+address 0x000.
+
 ============== ========================================================== ===== ======
 Case           Checks                                                     Slots Cycles
 ============== ========================================================== ===== ======
