// ----------------------------------------------------------------------------
// scan_shift_driver.sv: shift clocks, chain stimulus and capture
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS     = 4,
  parameter int MAX_CYCLES = 8192
) (
  output logic [3:0]        phase_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [1:0]        chain_phase [CHAINS];
  int                cycles;
  int                snapshot_first;
  int                snapshot_count;
  int                trace;
  int                phases_done;
  string             file_name;

  // ==========================================================================
  // Settings
  // ==========================================================================

  initial begin
    if (!$value$plusargs("pattern=%s", file_name)) begin
      $fatal(1, "SHIFT FAIL: +pattern missing");
    end
    $readmemb(file_name, pattern);
    if (!$value$plusargs("phases=%s", file_name)) begin
      $fatal(1, "SHIFT FAIL: +phases missing");
    end
    $readmemh(file_name, chain_phase);
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT FAIL: +cycles missing or above %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("snapshot_first=%d", snapshot_first)) begin
      snapshot_first = cycles;
    end
    if (!$value$plusargs("snapshot_count=%d", snapshot_count)) begin
      snapshot_count = 0;
    end
    if (!$value$plusargs("trace=%s", file_name)) begin
      $fatal(1, "SHIFT FAIL: +trace missing");
    end
    trace = $fopen(file_name, "w");
    if (trace == 0) begin
      $fatal(1, "SHIFT FAIL: cannot write %s", file_name);
    end
  end

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  // Phase q rises at 10 ns + 2.5q ns and every 10 ns after
  for (genvar q = 0; q < 4; q++) begin : g_clock
    initial begin
      phase_clock[q] = 1'b0;
      #(10.0 + 2.5 * q);
      forever begin
        phase_clock[q] = 1'b1;
        #5.0;
        phase_clock[q] = 1'b0;
        #5.0;
      end
    end
  end

  // ==========================================================================
  // Stimulus and capture
  // ==========================================================================

  // Each chain is sampled and driven at the falling edge of its phase, half
  // a period from both capture edges
  initial begin
    scan_in     = '0;
    phases_done = 0;
  end

  for (genvar q = 0; q < 4; q++) begin : g_phase
    int cycle = 0;

    always @(negedge phase_clock[q]) begin
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_phase[chain] == q) begin
            $fwrite(trace, "O %0d %0d %b\n", cycle, chain, scan_out[chain]);
            if (cycle >= snapshot_first && cycle < snapshot_first + snapshot_count) begin
              snapshot(trace, cycle, chain);
            end
            scan_in[chain] <= pattern[cycle][chain];
          end
        end
        cycle++;
        if (cycle == cycles) begin
          phases_done++;
        end
      end
    end
  end

  always @(phases_done) begin
    if (phases_done == 4) begin
      $fwrite(trace, "END\n");
      $fclose(trace);
      $display("SHIFT DONE after %0d cycles", cycles);
      $finish;
    end
  end

  // Flop states of one chain, first position first
  `include "probes.svh"

endmodule
