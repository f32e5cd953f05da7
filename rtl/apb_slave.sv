// APB slave

module apb_slave (
  input  logic        pclk,
  input  logic        reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_ready,
  output logic        start,
  output logic [9:0]  start_address,
  output logic        start_write,
  output logic [31:0] start_write_data,
  input  logic        pending,
  input  logic        complete,
  input  logic [31:0] complete_read_data,
  input  logic        complete_error
);

  localparam logic [31:0] IDENTIFIER = 32'h57535345;
  localparam logic [9:0]  LAST_REGISTER = 10'd12;

  logic [9:0] word;
  logic       setup;
  logic       local_access;
  logic       mapped;
  logic       immediate;
  logic       orphan;
  logic       response;
  logic       checking;
  logic       changed;

  // Ignore the byte address bits
  assign word = paddr[11:2];

  // Decode the setup phase
  assign setup = psel & !penable;
  assign local_access = (word == 10'd0);
  assign mapped = (word <= LAST_REGISTER);

  // Answer the identifier, unmapped addresses and a core that is not ready at once
  assign immediate = setup & (local_access | !mapped | !core_ready);

  // Open a request to the core domain for every other access
  assign start = setup & !local_access & mapped & core_ready;
  assign start_address = word;
  assign start_write = pwrite;
  assign start_write_data = pwdata;

  // Fail an access phase that no request stands behind, as after a reset
  assign orphan = psel & penable & !pending & !response;

  // Check the response again a cycle after its capture, so that a reset of the core end during the capture fails the access
  assign changed = ({prdata, pslverr} != {complete_read_data, complete_error});

  // Register the response for one cycle of the access phase
  always_ff @(posedge pclk) begin
    if (reset) begin
      response <= 1'b0;
      checking <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      response <= immediate | checking | orphan;
      checking <= complete;
      if (immediate) begin
        pslverr <= !local_access;
        prdata <= (local_access & !pwrite) ? IDENTIFIER : 32'd0;
      end else if (complete) begin
        pslverr <= complete_error;
        prdata <= complete_read_data;
      end else if (checking) begin
        pslverr <= pslverr | changed;
      end else begin
        pslverr <= orphan;
        prdata <= '0;
      end
    end
  end

  // Hold pready low from the first cycle of a reset
  assign pready = response & !reset;

  // Start a request only while none is open
  single_start: assert property (@(posedge pclk) disable iff (reset !== 1'b0) !(start && pending));

endmodule
