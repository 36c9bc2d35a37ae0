// AHB-Lite register slave, fabric side
// ID, CTRL, STATUS and unmapped addresses answer with no wait state. ERROR and the counters live in the core
// domain, so we hold the bus and fetch them through a four-phase request/acknowledge handshake. A write of
// COUNT_CLEAR completes at once and rides on the next handshake, which every later core-domain access waits
// behind. While the core domain is in reset, a core-domain access completes at once with 0.
module tau_regs_ahb (
  input  logic        fab_clk,
  input  logic        rst_fab_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,

  output logic        count_en,
  output logic        hs_req,
  output logic [2:0]  hs_sel,
  output logic        hs_error_clear,
  output logic        hs_count_clear,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        core_reset,
  input  logic        core_idle
);

  localparam logic [31:0] ID_VALUE = 32'h5441_5501;
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_ERROR = 10'd3;
  localparam logic [9:0] INDEX_LAST = 10'd8;

  logic       ack_sync;
  logic       core_reset_sync;
  logic       core_idle_sync;
  logic       core_idle_seen;
  logic       status_idle;
  logic [2:0] drain;
  logic       core_down;
  logic       hs_idle;
  logic       hs_done;
  logic       hs_access;
  logic       hs_start;

  logic [9:0]  index;
  logic        access;
  logic        core_access;
  logic        read_now;
  logic [2:0]  index_sel;
  logic [31:0] read_value;

  logic       ctrl_write;
  logic       new_clear;
  logic       clear_pending;
  logic       clear_wanted;
  logic       wait_access;
  logic       wait_error_write;
  logic [2:0] wait_sel;

  // crossings from the core domain
  sync_2ff u_sync_ack (
    .clk   (fab_clk),
    .rst_n (rst_fab_n),
    .d     (hs_ack),
    .q     (ack_sync)
  );

  sync_2ff u_sync_core_reset (
    .clk   (fab_clk),
    .rst_n (rst_fab_n),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  sync_2ff u_sync_core_idle (
    .clk   (fab_clk),
    .rst_n (rst_fab_n),
    .d     (core_idle),
    .q     (core_idle_sync)
  );

  assign core_down = core_reset_sync;

  // CORE_IDLE and CORE_RESET change in one core cycle only when a core reset finds the core idle; when it drops
  // work, the core raises idle a cycle after the reset flag. Either synchronizer may still take a new value a
  // fab_clk cycle late, so CORE_IDLE rises only after its synchronizer has shown 1 for two cycles, and STATUS
  // then never shows idle before the reset flag (0x2) across a core reset. A fall goes straight through.
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      core_idle_seen <= 1'b0;
    end else begin
      core_idle_seen <= core_idle_sync;
    end
  end

  assign status_idle = core_idle_sync & core_idle_seen;

  // A request dropped without an acknowledge, by a fabric reset or a core reset, may still be acted on up to
  // three core cycles later from the core synchronizer. We wait three cycles before the next request, so that
  // the acknowledge sample we then look at is at least two fabric cycles younger than the drop, and a late
  // acknowledge is waited out rather than taken for the next access. This also covers the cycles after a
  // fabric reset in which the cleared synchronizers read low whatever the core does.
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n || (core_down && hs_req)) begin
      drain <= 3'b000;
    end else begin
      drain <= {drain[1:0], 1'b1};
    end
  end

  assign hs_idle = drain[2] & !core_reset_sync & !hs_req & !ack_sync;
  assign hs_done = hs_req & ack_sync;

  // address phase decode
  assign index = ahb_haddr[11:2];
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign core_access = access & (index >= INDEX_ERROR) & (index <= INDEX_LAST);
  assign read_now = core_access & !ahb_hwrite;
  assign index_sel = 3'(index - INDEX_ERROR);

  always_comb begin
    case (index)
      INDEX_ID:     read_value = ID_VALUE;
      INDEX_CTRL:   read_value = {31'd0, ctrl_write ? ahb_hwdata[0] : count_en};
      INDEX_STATUS: read_value = {30'd0, status_idle, core_reset_sync};
      default:      read_value = 32'd0;
    endcase
  end

  // CTRL
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      ctrl_write <= 1'b0;
      count_en <= 1'b1;
    end else begin
      ctrl_write <= access & ahb_hwrite & (index == INDEX_CTRL);
      if (ctrl_write) begin
        count_en <= ahb_hwdata[0];
      end
    end
  end

  // posted counter clear
  assign new_clear = ctrl_write & ahb_hwdata[1];
  assign clear_wanted = clear_pending | new_clear;
  assign hs_start = hs_idle & (clear_wanted | read_now | (wait_access & !hs_access));

  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n || core_down || hs_start) begin
      clear_pending <= 1'b0;
    end else if (new_clear) begin
      clear_pending <= 1'b1;
    end
  end

  // waiting data phase of a core-domain access
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      wait_access <= 1'b0;
    end else if (core_access && !core_down) begin
      wait_access <= 1'b1;
    end else if (core_down || (hs_access && hs_done)) begin
      wait_access <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (core_access) begin
      wait_sel <= index_sel;
      wait_error_write <= ahb_hwrite & (index == INDEX_ERROR);
    end
  end

  // handshake request
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n || core_down) begin
      hs_req <= 1'b0;
      hs_access <= 1'b0;
    end else if (hs_start) begin
      hs_req <= 1'b1;
      hs_access <= read_now | wait_access;
    end else if (hs_done) begin
      hs_req <= 1'b0;
      hs_access <= 1'b0;
    end
  end

  // Command fields change only as the request rises, so the core can sample them once it sees the request.
  always_ff @(posedge fab_clk) begin
    if (hs_start) begin
      hs_sel <= read_now ? index_sel : wait_sel;
      hs_error_clear <= wait_access & wait_error_write & ahb_hwdata[0];
      hs_count_clear <= clear_wanted;
    end
  end

  // bus response
  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      ahb_hreadyout <= 1'b1;
    end else if (core_access && !core_down) begin
      ahb_hreadyout <= 1'b0;
    end else if (wait_access && (core_down || (hs_access && hs_done))) begin
      ahb_hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      ahb_hrdata <= 32'd0;
    end else if (access) begin
      ahb_hrdata <= read_value;
    end else if (wait_access && core_down) begin
      ahb_hrdata <= 32'd0;
    end else if (hs_access && hs_done) begin
      ahb_hrdata <= hs_rdata;
    end
  end

endmodule
