package bhs_bench_pkg;

  // register map
  localparam logic [15:0] ADDR_ID                 = 16'h0000;
  localparam logic [15:0] ADDR_CTRL               = 16'h0004;
  localparam logic [15:0] ADDR_STATUS             = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS         = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE         = 16'h0010;
  localparam logic [15:0] ADDR_GUARD              = 16'h0014;
  localparam logic [15:0] ADDR_SF_LENGTH          = 16'h0018;
  localparam logic [15:0] ADDR_LOOP_CONFIG        = 16'h001C;
  localparam logic [15:0] ADDR_BEAM_MASK          = 16'h0020;
  localparam logic [15:0] ADDR_DETECTION_COUNT    = 16'h0024;
  localparam logic [15:0] ADDR_DROP_COUNT         = 16'h0028;
  localparam logic [15:0] ADDR_PLAN_ERROR_COUNT   = 16'h002C;
  localparam logic [15:0] ADDR_CAPTURE_MISS_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_STAGING            = 16'h0040;

  localparam logic [15:0] BASE_BEAM     = 16'h1000;
  localparam logic [15:0] BASE_HISTORY  = 16'h2000;
  localparam logic [15:0] BASE_PLAN0    = 16'h4000;
  localparam logic [15:0] BASE_PLAN1    = 16'h4800;
  localparam logic [15:0] BASE_CAPTURE0 = 16'h6000;
  localparam logic [15:0] BASE_CAPTURE1 = 16'h6800;

  localparam logic [31:0] ID_VALUE = 32'h42485301;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum int {
    SPACE_UNMAPPED,
    SPACE_REGISTER_RW,
    SPACE_REGISTER_RO,
    SPACE_REGISTER_W1C,
    SPACE_BEAM,
    SPACE_HISTORY,
    SPACE_PLAN,
    SPACE_CAPTURE
  } space_t;

  function automatic space_t space_of(logic [15:0] addr);
    if (addr[1:0] != 2'b00)
      return SPACE_UNMAPPED;
    case (addr)
      ADDR_ID, ADDR_STATUS, ADDR_DETECTION_COUNT, ADDR_DROP_COUNT, ADDR_PLAN_ERROR_COUNT, ADDR_CAPTURE_MISS_COUNT:
        return SPACE_REGISTER_RO;
      ADDR_IRQ_STATUS:
        return SPACE_REGISTER_W1C;
      ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_GUARD, ADDR_SF_LENGTH, ADDR_LOOP_CONFIG, ADDR_BEAM_MASK,
      ADDR_STAGING, ADDR_STAGING + 16'h4, ADDR_STAGING + 16'h8, ADDR_STAGING + 16'hC:
        return SPACE_REGISTER_RW;
      default: ;
    endcase
    if (addr >= 16'h1000 && addr <= 16'h1FFF)
      return SPACE_BEAM;
    if (addr >= 16'h2000 && addr <= 16'h27FF)
      return SPACE_HISTORY;
    if (addr >= 16'h4000 && addr <= 16'h4FFF)
      return SPACE_PLAN;
    if (addr >= 16'h6000 && addr <= 16'h6FFF)
      return SPACE_CAPTURE;
    return SPACE_UNMAPPED;
  endfunction

  function automatic bit is_mapped(logic [15:0] addr);
    return space_of(addr) != SPACE_UNMAPPED;
  endfunction

  // bits that a register holds and reads back
  function automatic logic [31:0] register_mask(logic [15:0] addr);
    case (addr)
      ADDR_CTRL:        return 32'h0000_0103;
      ADDR_STATUS:      return 32'h0000_003F;
      ADDR_IRQ_STATUS:  return 32'h0000_01FF;
      ADDR_IRQ_ENABLE:  return 32'h0000_01FF;
      ADDR_GUARD:       return 32'h0000_FFFF;
      ADDR_SF_LENGTH:   return 32'h00FF_FFFF;
      ADDR_LOOP_CONFIG: return 32'h0001_FFFF;
      ADDR_BEAM_MASK:   return 32'h0000_001F;
      ADDR_DETECTION_COUNT, ADDR_DROP_COUNT, ADDR_PLAN_ERROR_COUNT, ADDR_CAPTURE_MISS_COUNT:
        return 32'h0000_FFFF;
      default:          return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [15:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_GUARD:       return 32'd64;
      ADDR_LOOP_CONFIG: return 32'h0001_9222;
      ADDR_BEAM_MASK:   return 32'h0000_001F;
      default:          return 32'h0;
    endcase
  endfunction

  // the write of a record's last word commits it
  function automatic bit is_commit(logic [15:0] addr);
    case (space_of(addr))
      SPACE_BEAM:    return addr[3:2] == 2'd3;
      SPACE_HISTORY: return addr[2] == 1'b1;
      SPACE_PLAN:    return addr[2] == 1'b1;
      default:       return 1'b0;
    endcase
  endfunction

  // response to a write, with the active hop plan bank
  function automatic logic [1:0] write_response(logic [15:0] addr, bit active_bank);
    case (space_of(addr))
      SPACE_UNMAPPED, SPACE_REGISTER_RO, SPACE_CAPTURE:
        return RESP_SLVERR;
      SPACE_PLAN:
        return (is_commit(addr) && addr[11] == active_bank) ? RESP_SLVERR : RESP_OKAY;
      default:
        return RESP_OKAY;
    endcase
  endfunction

  function automatic logic [1:0] read_response(logic [15:0] addr);
    return is_mapped(addr) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  // beam record fields that each BEAM_MASK bit selects
  function automatic logic [127:0] beam_field_mask(logic [4:0] select);
    logic [127:0] mask;
    mask = '0;
    if (select[0])
      mask[63:0] = '1;
    if (select[1])
      mask[79:64] = '1;
    if (select[2])
      mask[95:80] = '1;
    if (select[3])
      mask[107:96] = '1;
    if (select[4])
      mask[127:108] = '1;
    return mask;
  endfunction

endpackage
