package sde_tb_pkg;

  localparam int SEGMENTS = 64;
  localparam int DEPTH = 128;
  localparam int HISTORY = 128;

  // how the marks of one segment in one lane are judged
  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int MEMBER = 2;
  localparam int NONE = 3;
  localparam int IN_SEGMENT = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // register map
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h004;
  localparam logic [13:0] ADDR_LANES = 14'h400;
  localparam logic [13:0] ADDR_HISTORY = 14'h2000;
  localparam int CONTROL = 'h00;
  localparam int THRESHOLD = 'h04;
  localparam int PERIOD = 'h08;
  localparam int SEGMENT_CLEAR = 'h0C;
  localparam int STATUS = 'h10;
  localparam int FRAMES = 'h14;
  localparam int MATCHES = 'h18;
  localparam int CODE_ERRORS = 'h1C;
  localparam int SKIPPED = 'h20;
  localparam int VALID_LOW = 'h24;
  localparam int VALID_HIGH = 'h28;
  localparam int PATTERN = 'h80;

  function automatic logic [13:0] lane_address(int lane, int offset);
    return ADDR_LANES + 14'(lane * 'h100) + 14'(offset);
  endfunction

  function automatic logic [13:0] history_address(int lane, int entry, int word);
    return ADDR_HISTORY + 14'(lane * 'h400) + 14'(entry * 8) + 14'(word * 4);
  endfunction

  // xorshift draws, one state for each process
  function automatic int unsigned draw(inout logic [31:0] state, input int unsigned range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return (range == 0) ? 0 : state % range;
  endfunction

  // marks as in marks.hex: pattern [57:56], lane [55:54], segment [53:48], time [47:0]
  function automatic string mark_text(logic [63:0] mark);
    return $sformatf("lane %0d segment %0d pattern %0d time %0d", mark[55:54], mark[53:48], mark[57:56], mark[47:0]);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

endpackage
