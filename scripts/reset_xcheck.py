#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset simulation of the top in Icarus
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Every register starts at X, because no RTL register has an initial value
# and Icarus is four-state. The resets are asserted from time 0 with the
# clocks running and each is released after its minimum length.
TESTBENCH = r"""`timescale 1ns/1ps
module reset_xcheck_tb;

  // --------------------------------------------------------------------------
  // Lengths
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF  = 3.735;
  localparam realtime TREF_HALF  = 4.000;
  localparam realtime TREF_PHASE = 1.300;
  localparam int      CORE_RESET = 16;
  localparam int      AXI_RESET  = 8;
  localparam int      TREF_RESET = 8;
  localparam int      RUN_CYCLES = @RUN@;
  localparam int      TIMEOUT    = 64;

  logic        clk_core   = 1'b0;
  logic        clk_axi    = 1'b0;
  logic        clk_tref   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n  = 1'b0;
  logic        rst_tref_n = 1'b0;
  logic [79:0] otu_data   = '0;
  logic        tref_sync  = 1'b0;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b0;

  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [19:0] scan_out;

  wire  [39:0] client0_data, client1_data, client2_data, client3_data;
  wire  [31:0] client0_freq, client1_freq, client2_freq, client3_freq;
  wire         client0_valid, client1_valid, client2_valid, client3_valid;
  wire  [3:0]  client_valid = {client3_valid, client2_valid, client1_valid, client0_valid};
  wire  [31:0] controls = {client_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                           s_axi_rvalid, s_axi_bresp, s_axi_rresp, scan_out};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk_axi rises and falls on clk_core rising edges, in the same step.
  always begin
    #CORE_HALF;
    clk_core = ~clk_core;
    if (clk_core) begin
      clk_axi = ~clk_axi;
    end
  end

  initial begin
    #TREF_PHASE;
    forever begin
      #TREF_HALF;
      clk_tref = ~clk_tref;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  demapper dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .otu_data      (otu_data),
    .client0_data  (client0_data),
    .client0_valid (client0_valid),
    .client0_freq  (client0_freq),
    .client1_data  (client1_data),
    .client1_valid (client1_valid),
    .client1_freq  (client1_freq),
    .client2_data  (client2_data),
    .client2_valid (client2_valid),
    .client2_freq  (client2_freq),
    .client3_data  (client3_data),
    .client3_valid (client3_valid),
    .client3_freq  (client3_freq),
    .clk_axi       (clk_axi),
    .rst_axi_n     (rst_axi_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .clk_tref      (clk_tref),
    .rst_tref_n    (rst_tref_n),
    .tref_sync     (tref_sync),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each reset is released between edges of every clock, after its minimum
  // number of its own rising edges.
  logic core_released = 1'b0;
  logic axi_released  = 1'b0;
  logic tref_released = 1'b0;
  wire  released      = core_released & axi_released & tref_released;

  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AXI_RESET) @(posedge clk_axi);
    @(negedge clk_core);
    rst_axi_n    = 1'b1;
    axi_released = 1'b1;
  end

  initial begin
    repeat (TREF_RESET) @(posedge clk_tref);
    @(negedge clk_tref);
    #0.5;
    rst_tref_n    = 1'b1;
    tref_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Line and time reference
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    otu_data <= {$urandom, $urandom, $urandom};
  end

  initial begin
    wait (released);
    repeat (200) @(posedge clk_tref);
    @(negedge clk_tref);
    tref_sync = 1'b1;
    @(negedge clk_tref);
    tref_sync = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int unknown_cycles = 0;
  int valid_cycles   = 0;
  int checked_cycles = 0;
  int errors         = 0;

  `define REPORT_UNKNOWN(signal) \
    if ($isunknown(signal)) $display("XCHECK unknown %s = %b at %0.1f ns", `"signal`", signal, $realtime);

  always @(negedge clk_core) begin
    if (released) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        if (unknown_cycles < 5) begin
          `REPORT_UNKNOWN(client0_valid)
          `REPORT_UNKNOWN(client1_valid)
          `REPORT_UNKNOWN(client2_valid)
          `REPORT_UNKNOWN(client3_valid)
          `REPORT_UNKNOWN(s_axi_awready)
          `REPORT_UNKNOWN(s_axi_wready)
          `REPORT_UNKNOWN(s_axi_arready)
          `REPORT_UNKNOWN(s_axi_bvalid)
          `REPORT_UNKNOWN(s_axi_rvalid)
          `REPORT_UNKNOWN(s_axi_bresp)
          `REPORT_UNKNOWN(s_axi_rresp)
          `REPORT_UNKNOWN(scan_out)
        end
        unknown_cycles++;
      end

      // CONTROL.enable resets to 0 and is never set here.
      for (int client = 0; client < 4; client++) begin
        if (client_valid[client] !== 1'b0) begin
          if (valid_cycles < 5) begin
            $display("XCHECK client%0d_valid is %b while disabled at %0.1f ns", client, client_valid[client], $realtime);
          end
          valid_cycles++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // One write and one read
  // --------------------------------------------------------------------------

  function automatic logic handshake(input int which);
    case (which)
      0: return s_axi_awready;
      1: return s_axi_wready;
      2: return s_axi_bvalid;
      3: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_for(input int which, input string name);
    int cycles;
    cycles = 0;
    while (handshake(which) !== 1'b1 && cycles <= TIMEOUT) begin
      @(posedge clk_axi);
      #0.1;
      cycles++;
    end
    if (cycles > TIMEOUT) begin
      $display("XCHECK no %s within %0d clk_axi cycles", name, TIMEOUT);
      errors++;
    end
  endtask

  initial begin
    wait (released);
    repeat (40) @(posedge clk_axi);
    #1.0;

    // SCRATCH
    s_axi_awaddr  = 12'h018;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h5A5AA5A5;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    fork
      begin
        wait_for(0, "s_axi_awready");
        @(posedge clk_axi);
        #1.0;
        s_axi_awvalid = 1'b0;
      end
      begin
        wait_for(1, "s_axi_wready");
        @(posedge clk_axi);
        #1.0;
        s_axi_wvalid = 1'b0;
      end
    join
    wait_for(2, "s_axi_bvalid");
    if (s_axi_bresp !== 2'b00) begin
      $display("XCHECK write to SCRATCH answered %b", s_axi_bresp);
      errors++;
    end
    @(posedge clk_axi);
    #1.0;
    s_axi_bready = 1'b0;

    // ID
    s_axi_araddr  = 12'h000;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    wait_for(3, "s_axi_arready");
    @(posedge clk_axi);
    #1.0;
    s_axi_arvalid = 1'b0;
    wait_for(4, "s_axi_rvalid");
    if (s_axi_rresp !== 2'b00 || $isunknown(s_axi_rdata)) begin
      $display("XCHECK read of ID answered %b with %h", s_axi_rresp, s_axi_rdata);
      errors++;
    end
    @(posedge clk_axi);
    #1.0;
    s_axi_rready = 1'b0;
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------

  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;
    $display("XCHECK %0d core cycles checked after reset", checked_cycles);
    $display("XCHECK %0d cycles with an unknown control output", unknown_cycles);
    $display("XCHECK %0d client cycles with valid not 0 while disabled", valid_cycles);
    $display("XCHECK %0d handshake errors", errors);
    if (checked_cycles > 0 && unknown_cycles == 0 && valid_cycles == 0 && errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"reset_xcheck: {message}")
    print("RESET XCHECK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles checked after the last release")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(args.design) as file:
        files = json.load(file)["files"]
    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            fail(f"{original} is not an RTL file of {args.design}")
        files[files.index(original)] = copy
    for path in files + [str(model) for model in SRAM_MODELS]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    bench = out / "reset_xcheck_tb.sv"
    bench.write_text(TESTBENCH.replace("@RUN@", str(args.cycles)))
    image = out / "reset_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(image),
               str(bench)] + files + [str(model) for model in SRAM_MODELS]
    with open(out / "iverilog.log", "w") as log:
        compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in (out / "iverilog.log").read_text().splitlines() if "sorry: constant selects" not in line]
        print("\n".join(errors[-20:]))
        fail("iverilog failed")

    with open(out / "simulation.log", "w") as log:
        simulated = subprocess.run(["vvp", "-n", str(image)], stdout=log, stderr=subprocess.STDOUT)
    lines = (out / "simulation.log").read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith(("XCHECK", "RESET XCHECK"))]
    print("\n".join(results))
    if simulated.returncode != 0 or not results or results[-1] != "RESET XCHECK PASS":
        if not results or not results[-1].startswith("RESET XCHECK"):
            fail("the simulation ended without a verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
