// ============================================================
// qrm_tb_pkg.sv
// Register map and case records of the testbench
// ============================================================

package qrm_tb_pkg;

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_PIC_SIZE      = 16'h0010;
  localparam logic [15:0] REG_PIC_CFG       = 16'h0014;
  localparam logic [15:0] REG_SLICE_QP      = 16'h0018;
  localparam logic [15:0] REG_CHROMA_OFFSET = 16'h001C;
  localparam logic [15:0] REG_CB_TABLE      = 16'h0100;
  localparam logic [15:0] REG_CR_TABLE      = 16'h0150;
  localparam logic [15:0] REG_JOINT_TABLE   = 16'h01A0;
  localparam logic [15:0] REG_SRC_WEIGHT    = 16'h1000;
  localparam logic [15:0] REG_SRC_DC        = 16'h1600;
  localparam logic [15:0] REG_TGT_WEIGHT    = 16'h2000;
  localparam logic [15:0] REG_TGT_DC        = 16'h2600;

  localparam int          TABLE_WORDS = 19;
  localparam int          SLOTS       = 24;
  localparam logic [23:0] ID_CODE     = 24'h51524D;

  localparam logic [31:0] STATUS_RUN  = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;

  // ------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------

  // AXI codes, then the bench's own outcomes of a transfer
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_DECERR  = 3;
  localparam int RESP_ABORTED = -1;
  localparam int RESP_TIMEOUT = -2;

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:    return "OKAY";
      1:            return "EXOKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_DECERR:  return "DECERR";
      RESP_ABORTED: return "aborted";
      default:      return "no response";
    endcase
  endfunction

  // ------------------------------------------------------------
  // Readable registers
  // ------------------------------------------------------------

  function automatic bit in_range(logic [15:0] address, logic [15:0] base, int words);
    return int'(address) >= int'(base) && int'(address) < int'(base) + 4 * words;
  endfunction

  function automatic bit is_table_word(logic [15:0] address);
    return in_range(address, REG_CB_TABLE, TABLE_WORDS) ||
           in_range(address, REG_CR_TABLE, TABLE_WORDS) ||
           in_range(address, REG_JOINT_TABLE, TABLE_WORDS);
  endfunction

  // weights and DC values of every slot, on both sides
  function automatic bit is_matrix_word(logic [15:0] address);
    return in_range(address, REG_SRC_WEIGHT, 16 * SLOTS + SLOTS) ||
           in_range(address, REG_TGT_WEIGHT, 16 * SLOTS + SLOTS);
  endfunction

  // field bits of a read-write register, 0 for any other address
  function automatic logic [31:0] field_mask(logic [15:0] address);
    if (is_table_word(address))
      return 32'h7F7F7F7F;
    case (address)
      REG_PIC_SIZE:      return 32'h3FFF3FFF;
      REG_PIC_CFG:       return 32'h0000003F;
      REG_SLICE_QP:      return 32'h0000007F;
      REG_CHROMA_OFFSET: return 32'h001F1F1F;
      default:           return 32'h0;
    endcase
  endfunction

  // ------------------------------------------------------------
  // Case records
  // ------------------------------------------------------------

  localparam int MAX_LANES = 6;

  // coefficient and level beats
  function automatic logic beat_last(logic [127:0] record);
    return record[124];
  endfunction

  function automatic string beat_text(logic [127:0] record);
    return $sformatf("count %0d index %0d tb (%0d,%0d) size %0d comp %0d last %0d levels %h",
                     record[98:96], record[108:99], record[111:109], record[114:112],
                     record[116:115], record[120:119], record[124], record[95:0]);
  endfunction

  // delta QP records
  function automatic string dqp_text(logic [63:0] record);
    return $sformatf("delta %0d qp %0d coded %0d",
                     $signed(record[6:0]), record[14:8], record[16]);
  endfunction

endpackage
