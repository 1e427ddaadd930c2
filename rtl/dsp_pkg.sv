package dsp_pkg;

  // instruction types, bits 63:61
  localparam logic [2:0] TYPE_COMPUTE = 3'd0;
  localparam logic [2:0] TYPE_LDI     = 3'd1;
  localparam logic [2:0] TYPE_BRANCH  = 3'd2;
  localparam logic [2:0] TYPE_DO      = 3'd3;
  localparam logic [2:0] TYPE_MISC    = 3'd4;

  // transfer operations
  localparam logic [1:0] XFER_NONE   = 2'd0;
  localparam logic [1:0] XFER_LOAD   = 2'd1;
  localparam logic [1:0] XFER_STORE  = 2'd2;
  localparam logic [1:0] XFER_MODIFY = 2'd3;

  // multiplier operations
  localparam logic [2:0] MOP_NONE  = 3'd0;
  localparam logic [2:0] MOP_FMUL  = 3'd1;
  localparam logic [2:0] MOP_MUL   = 3'd2;
  localparam logic [2:0] MOP_MULHS = 3'd3;
  localparam logic [2:0] MOP_MULHU = 3'd4;
  localparam logic [2:0] MOP_MULFR = 3'd5;

  // alu and shifter operations
  localparam logic [4:0] AOP_NONE  = 5'd0;
  localparam logic [4:0] AOP_FADD  = 5'd1;
  localparam logic [4:0] AOP_FSUB  = 5'd2;
  localparam logic [4:0] AOP_FCMP  = 5'd3;
  localparam logic [4:0] AOP_FABS  = 5'd4;
  localparam logic [4:0] AOP_FNEG  = 5'd5;
  localparam logic [4:0] AOP_FIX   = 5'd6;
  localparam logic [4:0] AOP_FLOAT = 5'd7;
  localparam logic [4:0] AOP_FMIN  = 5'd8;
  localparam logic [4:0] AOP_FMAX  = 5'd9;
  localparam logic [4:0] AOP_ADD   = 5'd16;
  localparam logic [4:0] AOP_SUB   = 5'd17;
  localparam logic [4:0] AOP_CMP   = 5'd18;
  localparam logic [4:0] AOP_AND   = 5'd19;
  localparam logic [4:0] AOP_OR    = 5'd20;
  localparam logic [4:0] AOP_XOR   = 5'd21;
  localparam logic [4:0] AOP_MIN   = 5'd22;
  localparam logic [4:0] AOP_MAX   = 5'd23;
  localparam logic [4:0] AOP_ABS   = 5'd24;
  localparam logic [4:0] AOP_PASS  = 5'd25;
  localparam logic [4:0] AOP_LSH   = 5'd26;
  localparam logic [4:0] AOP_ASH   = 5'd27;
  localparam logic [4:0] AOP_ROT   = 5'd28;
  localparam logic [4:0] AOP_FEXT  = 5'd29;
  localparam logic [4:0] AOP_FDEP  = 5'd30;

  // conditions
  localparam logic [3:0] COND_ALWAYS = 4'd0;
  localparam logic [3:0] COND_EQ     = 4'd1;
  localparam logic [3:0] COND_NE     = 4'd2;
  localparam logic [3:0] COND_LT     = 4'd3;
  localparam logic [3:0] COND_GE     = 4'd4;
  localparam logic [3:0] COND_LE     = 4'd5;
  localparam logic [3:0] COND_GT     = 4'd6;
  localparam logic [3:0] COND_VS     = 4'd7;
  localparam logic [3:0] COND_VC     = 4'd8;

  // ldi targets
  localparam logic [2:0] LDI_PE_BOTH = 3'd0;
  localparam logic [2:0] LDI_PE_X    = 3'd1;
  localparam logic [2:0] LDI_PE_Y    = 3'd2;
  localparam logic [2:0] LDI_DAG_DM  = 3'd3;
  localparam logic [2:0] LDI_DAG_PM  = 3'd4;
  localparam logic [2:0] LDI_BREV_DM = 3'd5;
  localparam logic [2:0] LDI_BREV_PM = 3'd6;

  // branch kinds
  localparam logic [1:0] BR_JUMP   = 2'd0;
  localparam logic [1:0] BR_CALL   = 2'd1;
  localparam logic [1:0] BR_RETURN = 2'd2;
  localparam logic [1:0] BR_RTI    = 2'd3;

  // misc operations
  localparam logic [3:0] MISC_NOP   = 4'd0;
  localparam logic [3:0] MISC_IDLE  = 4'd1;
  localparam logic [3:0] MISC_HALT  = 4'd2;
  localparam logic [3:0] MISC_EVENT = 4'd3;
  localparam logic [3:0] MISC_EI    = 4'd4;
  localparam logic [3:0] MISC_DI    = 4'd5;
  localparam logic [3:0] MISC_IMASK = 4'd6;

  // fabric map
  localparam logic [15:0] CSR_RUN         = 16'hF000;
  localparam logic [15:0] CSR_HALT        = 16'hF001;
  localparam logic [15:0] CSR_BIST_START  = 16'hF002;
  localparam logic [15:0] CSR_CORE_STATUS = 16'hF004;
  localparam logic [15:0] CSR_BIST_STATUS = 16'hF005;
  localparam logic [15:0] CSR_ERROR       = 16'hF006;
  localparam logic [15:0] CSR_ID          = 16'hF007;
  localparam logic [31:0] TILE_ID         = 32'h53504954;

  // dma wait bound against the core
  localparam int DMA_WAIT_BOUND = 4;

  function automatic logic cond_true(input logic [3:0] cond, input logic [2:0] flags);
    logic z;
    logic n;
    logic v;
    z = flags[0];
    n = flags[1];
    v = flags[2];
    case (cond)
      COND_ALWAYS: cond_true = 1'b1;
      COND_EQ:     cond_true = z;
      COND_NE:     cond_true = !z;
      COND_LT:     cond_true = n;
      COND_GE:     cond_true = !n;
      COND_LE:     cond_true = n || z;
      COND_GT:     cond_true = !n && !z;
      COND_VS:     cond_true = v;
      COND_VC:     cond_true = !v;
      default:     cond_true = 1'b0;
    endcase
  endfunction

endpackage
