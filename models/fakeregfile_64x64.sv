// Simulation model of the 64x64 register-file macro, with the pins of its LEF and Liberty views and a count of its reads.
package fakeregfile_64x64_reads;

  string           names [$];
  longint unsigned counts [$];

  function automatic int enrol(string name);
    names.push_back(name);
    counts.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // READ
  // Data changes only after an enabled read, and a read at the edge of a write to the same word returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // WRITE
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ COUNT
  // Each instance counts its enabled reads under its hierarchical name, so that a testbench can
  // check the reads of a macro without a reference into the design.
  int instance_number;

  initial instance_number = fakeregfile_64x64_reads::enrol($sformatf("%m"));

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      fakeregfile_64x64_reads::counts[instance_number]++;
    end
  end

endmodule
