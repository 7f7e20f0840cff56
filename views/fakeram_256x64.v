// Project model of the kit's fakeram_256x64, which overwrites on a write

// Bench access to the contents, which the bench uses for the free-page
// bitmap only. A preset armed by the bench replaces the whole contents at
// the first read after it, which after a core reset is the engine's first
// read once its initialization has written every word. Every write is
// copied to contents for the bench to read.
package fakeram_256x64_access;
  bit          preset_armed = 1'b0;
  logic [63:0] preset [0:255];
  logic [63:0] contents [0:255];
endpackage

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    i;

  // Read returns the word as it was before this edge's write
  always @(posedge clk) begin
    if (ce_in) begin
      if (!we_in && fakeram_256x64_access::preset_armed) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= fakeram_256x64_access::preset[i];
          fakeram_256x64_access::contents[i] <= fakeram_256x64_access::preset[i];
        end
        fakeram_256x64_access::preset_armed = 1'b0;
        rd_out <= fakeram_256x64_access::preset[addr_in];
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
          fakeram_256x64_access::contents[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
