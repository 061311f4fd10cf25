// Flit layouts, opcodes and table geometry shared by the Anole-CXB units.
package cxb_pkg;

  // CHI FLITS
  typedef struct packed {
    logic        exp_comp_ack;
    logic [51:0] addr;
    logic [5:0]  opcode;
    logic [7:0]  txn_id;
    logic [6:0]  src_id;
    logic [6:0]  tgt_id;
  } chi_req_flit_t;

  typedef struct packed {
    logic [7:0]  dbid;
    logic [2:0]  resp;
    logic [1:0]  resp_err;
    logic [4:0]  opcode;
    logic [7:0]  txn_id;
    logic [6:0]  src_id;
    logic [6:0]  tgt_id;
  } chi_rsp_flit_t;

  typedef struct packed {
    logic         reserved;
    logic [255:0] data;
    logic [3:0]   poison;
    logic [1:0]   data_id;
    logic [7:0]   dbid;
    logic [2:0]   resp;
    logic [1:0]   resp_err;
    logic [3:0]   opcode;
    logic [6:0]   home_nid;
    logic [7:0]   txn_id;
    logic [6:0]   src_id;
    logic [6:0]   tgt_id;
  } chi_dat_flit_t;

  typedef struct packed {
    logic        ret_to_src;
    logic [48:0] addr;         // address bits 51:3
    logic [4:0]  opcode;
    logic [7:0]  txn_id;
    logic [6:0]  src_id;
    logic [6:0]  tgt_id;
  } chi_snp_flit_t;

  // CHI OPCODES
  localparam logic [5:0] REQ_READ_SHARED     = 6'h01;
  localparam logic [5:0] REQ_READ_ONCE       = 6'h03;
  localparam logic [5:0] REQ_READ_UNIQUE     = 6'h07;
  localparam logic [5:0] REQ_EVICT           = 6'h0D;
  localparam logic [5:0] REQ_WRITE_BACK_FULL = 6'h1B;

  localparam logic [4:0] RSP_SNP_RESP        = 5'h1;
  localparam logic [4:0] RSP_COMP_ACK        = 5'h2;
  localparam logic [4:0] RSP_COMP            = 5'h4;
  localparam logic [4:0] RSP_COMP_DBID_RESP  = 5'h5;

  localparam logic [3:0] DAT_SNP_RESP_DATA   = 4'h1;
  localparam logic [3:0] DAT_COPY_BACK_WR    = 4'h2;
  localparam logic [3:0] DAT_COMP_DATA       = 4'h4;

  localparam logic [4:0] SNP_SHARED          = 5'h01;
  localparam logic [4:0] SNP_ONCE            = 5'h03;
  localparam logic [4:0] SNP_UNIQUE          = 5'h07;

  // CHI RESP AND RESPERR
  localparam logic [2:0] RESP_I              = 3'b000;
  localparam logic [2:0] RESP_SC             = 3'b001;
  localparam logic [2:0] RESP_UC             = 3'b010;
  localparam logic [2:0] RESP_UC_PD          = 3'b110;  // UD_PD on CompData

  localparam logic [1:0] RESP_ERR_OK         = 2'b00;
  localparam logic [1:0] RESP_ERR_DERR       = 2'b10;
  localparam logic [1:0] RESP_ERR_NDERR      = 2'b11;

  // CXL.CACHE OPCODES
  localparam logic [4:0] D2H_RD_CURR               = 5'b00001;
  localparam logic [4:0] D2H_RD_OWN                = 5'b00010;
  localparam logic [4:0] D2H_RD_SHARED             = 5'b00011;
  localparam logic [4:0] D2H_RD_OWN_NO_DATA        = 5'b00101;
  localparam logic [4:0] D2H_DIRTY_EVICT           = 5'b01010;
  localparam logic [4:0] D2H_CLEAN_EVICT_NO_DATA   = 5'b01011;

  localparam logic [4:0] D2H_RSP_I_HIT_I     = 5'b00100;
  localparam logic [4:0] D2H_RSP_V_HIT_V     = 5'b00110;
  localparam logic [4:0] D2H_RSP_I_HIT_SE    = 5'b00101;
  localparam logic [4:0] D2H_RSP_S_HIT_SE    = 5'b00001;
  localparam logic [4:0] D2H_RSP_S_FWD_M     = 5'b00111;
  localparam logic [4:0] D2H_RSP_I_FWD_M     = 5'b01111;
  localparam logic [4:0] D2H_RSP_V_FWD_V     = 5'b10110;

  localparam logic [2:0] H2D_SNP_DATA        = 3'b001;
  localparam logic [2:0] H2D_SNP_INV         = 3'b010;
  localparam logic [2:0] H2D_SNP_CUR         = 3'b011;

  localparam logic [3:0] H2D_GO              = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITE_PULL   = 4'b0101;

  localparam logic [3:0] GO_I                = 4'b0011;
  localparam logic [3:0] GO_S                = 4'b0001;
  localparam logic [3:0] GO_E                = 4'b0010;
  localparam logic [3:0] GO_M                = 4'b0110;
  localparam logic [3:0] GO_ERR              = 4'b0100;

  // CONFLICT TABLE GEOMETRY
  localparam int SETS       = 128;
  localparam int WAYS       = 4;
  localparam int ENTRIES    = SETS * WAYS;
  localparam int SLOTS      = 128;

  typedef logic [6:0]  set_t;
  typedef logic [8:0]  entry_t;     // {set, way}, also the CQID
  typedef logic [38:0] tag_t;       // address bits 51:15 and 7:6
  typedef logic [45:0] line_t;      // address bits 51:6
  typedef logic [6:0]  slot_t;

  // ENTRY STATE (PHASE FLOPS)
  typedef logic [3:0] state_t;

  localparam state_t ST_FREE            = 4'd0;
  localparam state_t ST_RD_WAIT_GO      = 4'd1;   // ReadShared, ReadUnique
  localparam state_t ST_RD_GO_I         = 4'd2;
  localparam state_t ST_RD_GO_S         = 4'd3;
  localparam state_t ST_RD_GO_E         = 4'd4;
  localparam state_t ST_RD_GO_M         = 4'd5;
  localparam state_t ST_RD_GO_ERR       = 4'd6;
  localparam state_t ST_RD_WAIT_ACK     = 4'd7;
  localparam state_t ST_RD_CURR         = 4'd8;   // ReadOnce, data needs no GO
  localparam state_t ST_OT_WAIT_GO      = 4'd9;   // Evict, WriteBackFull, bias flip
  localparam state_t ST_OT_RESPOND      = 4'd10;
  localparam state_t ST_OT_RESPOND_ERR  = 4'd11;
  localparam state_t ST_OT_PULLED       = 4'd12;
  localparam state_t ST_FL_WAIT_GO      = 4'd13;  // line of a bias flip, GO-I and GO-Err fail it
  localparam state_t ST_OT_PULL_WAIT    = 4'd14;  // no slot yet, UQID in the context
  localparam state_t ST_FL_GO           = 4'd15;  // GO taken, waits in the line retire queue

  // DATA-BUFFER SLOT STATE
  typedef logic [2:0] slot_state_t;

  localparam slot_state_t SLOT_FREE         = 3'd0;
  localparam slot_state_t SLOT_SNOOP        = 3'd1;
  localparam slot_state_t SLOT_WB_PULLED    = 3'd2;   // CompDBIDResp not yet sent
  localparam slot_state_t SLOT_WB_WAIT_DATA = 3'd3;
  localparam slot_state_t SLOT_READ         = 3'd4;   // DBID of a CompData
  localparam slot_state_t SLOT_READ_ORPHAN  = 3'd5;   // entry retired, CompAck still due
  localparam slot_state_t SLOT_READ_DONE    = 3'd6;   // both beats sent, entry waits for CompAck

  // REQUEST KINDS
  typedef logic [2:0] kind_t;

  localparam kind_t KIND_READ_SHARED = 3'd0;
  localparam kind_t KIND_READ_UNIQUE = 3'd1;
  localparam kind_t KIND_READ_ONCE   = 3'd2;
  localparam kind_t KIND_WRITE_BACK  = 3'd3;
  localparam kind_t KIND_EVICT       = 3'd4;
  localparam kind_t KIND_FLIP        = 3'd5;
  localparam kind_t KIND_FLIP_LINE   = 3'd6;   // sent by the flip sequencer

  typedef struct packed {
    kind_t       kind;
    logic        exp_comp_ack;
    logic [6:0]  src_id;
    logic [7:0]  txn_id;
    logic [12:0] granule;
  } context_t;

  // PRIORITY PICKS
  // Balanced trees of two-input picks, nine levels for 512 requests. A loop
  // with a found flag synthesizes to a ripple chain as long as the vector.
  // Narrower vectors are zero-extended and the spare levels fold away.
  function automatic logic [9:0] pick_lowest(logic [511:0] request);
    logic [511:0] found;
    logic [8:0]   index [512];
    found = request;
    for (int i = 0; i < 512; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 9; level++) begin
      for (int i = 0; i < (256 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (9'd1 << level));
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [9:0] pick_highest(logic [511:0] request);
    logic [511:0] found;
    logic [8:0]   index [512];
    found = request;
    for (int i = 0; i < 512; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 9; level++) begin
      for (int i = 0; i < (256 >> level); i++) begin
        index[i] = found[2*i+1] ? (index[2*i+1] | (9'd1 << level)) : index[2*i];
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // POPULATION COUNTS
  // A balanced tree of adders, for the same reason as the picks.
  function automatic logic [9:0] count_ones(logic [511:0] bits);
    logic [9:0] sum [512];
    for (int i = 0; i < 512; i++) begin
      sum[i] = 10'(bits[i]);
    end
    for (int level = 0; level < 9; level++) begin
      for (int i = 0; i < (256 >> level); i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
    end
    return sum[0];
  endfunction

  // Narrow forms keep the bits that their width needs.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] count_ones_16(logic [15:0] bits);
    logic [9:0] total;
    total = count_ones(512'(bits));
    return total[4:0];
  endfunction

  function automatic logic [5:0] count_ones_32(logic [31:0] bits);
    logic [9:0] total;
    total = count_ones(512'(bits));
    return total[5:0];
  endfunction

  function automatic logic [6:0] count_ones_64(logic [63:0] bits);
    logic [9:0] total;
    total = count_ones(512'(bits));
    return total[6:0];
  endfunction

  function automatic logic [7:0] count_ones_128(logic [127:0] bits);
    logic [9:0] total;
    total = count_ones(512'(bits));
    return total[7:0];
  endfunction

  function automatic logic [4:0] pick_lowest_16(logic [15:0] request);
    logic [9:0] tree;
    tree = pick_lowest(512'(request));
    return {tree[9], tree[3:0]};
  endfunction

  function automatic logic [5:0] pick_lowest_32(logic [31:0] request);
    logic [9:0] tree;
    tree = pick_lowest(512'(request));
    return {tree[9], tree[4:0]};
  endfunction

  function automatic logic [6:0] pick_lowest_64(logic [63:0] request);
    logic [9:0] tree;
    tree = pick_lowest(512'(request));
    return {tree[9], tree[5:0]};
  endfunction

  function automatic logic [7:0] pick_lowest_128(logic [127:0] request);
    logic [9:0] tree;
    tree = pick_lowest(512'(request));
    return {tree[9], tree[6:0]};
  endfunction

  function automatic logic [5:0] pick_highest_32(logic [31:0] request);
    logic [9:0] tree;
    tree = pick_highest(512'(request));
    return {tree[9], tree[4:0]};
  endfunction

  function automatic logic [7:0] pick_highest_128(logic [127:0] request);
    logic [9:0] tree;
    tree = pick_highest(512'(request));
    return {tree[9], tree[6:0]};
  endfunction


  function automatic set_t line_set(line_t line);
    return line[8:2];
  endfunction

  function automatic tag_t line_tag(line_t line);
    return {line[45:9], line[1:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
