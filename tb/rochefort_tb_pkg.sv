// ============================================================================
// rochefort_tb_pkg.sv  Register map and timing for the chip testbench
// ============================================================================

`timescale 1ns/1ps

package rochefort_tb_pkg;

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  localparam logic [6:0] REG_ID               = 7'h00;
  localparam logic [6:0] REG_CONTROL          = 7'h01;
  localparam logic [6:0] REG_STATUS           = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE       = 7'h03;
  localparam logic [6:0] REG_ITERATIONS       = 7'h04;
  localparam logic [6:0] REG_CARRIER_LEVEL    = 7'h05;
  localparam logic [6:0] REG_AM_DEPTH         = 7'h06;
  localparam logic [6:0] REG_DRM_LEVEL        = 7'h07;
  localparam logic [6:0] REG_CLIP_PEAK        = 7'h08;
  localparam logic [6:0] REG_CLIP_FLOOR       = 7'h09;
  localparam logic [6:0] REG_MASK_LOW         = 7'h0A;
  localparam logic [6:0] REG_MASK_HIGH        = 7'h0B;
  localparam logic [6:0] REG_DELAY            = 7'h0C;
  localparam logic [6:0] REG_ITERATION_CYCLES = 7'h10;
  localparam logic [6:0] REG_ITERATIONS_DONE  = 7'h11;
  localparam logic [6:0] REG_ITERATIONS_MAX   = 7'h12;
  localparam logic [6:0] REG_BANK_READ_CYCLES = 7'h13;
  localparam logic [6:0] REG_BANK_READ_SPREAD = 7'h14;
  localparam logic [6:0] REG_BANK_WRITE_CYCLES = 7'h15;
  localparam logic [6:0] REG_BANK_WRITE_SPREAD = 7'h16;
  localparam logic [6:0] REG_BANK_CONFLICTS   = 7'h17;
  localparam logic [6:0] REG_HOP_COUNT        = 7'h18;

  // ==========================================================================
  // Reset values
  // ==========================================================================
  localparam logic [15:0] ID_VALUE            = 16'h5243;
  localparam logic [15:0] CARRIER_LEVEL_RESET = 16'd12000;
  localparam logic [15:0] AM_DEPTH_RESET      = 16'd52429;
  localparam logic [15:0] DRM_LEVEL_RESET     = 16'd16384;
  localparam logic [15:0] CLIP_PEAK_RESET     = 16'd20000;
  localparam logic [15:0] CLIP_FLOOR_RESET    = 16'd1200;
  localparam logic [15:0] MASK_LOW_RESET      = 16'hFFF6;
  localparam logic [15:0] MASK_HIGH_RESET     = 16'd24;

  // ==========================================================================
  // STATUS and IRQ_ENABLE bits
  // ==========================================================================
  localparam logic [15:0] STATUS_OVERLOAD = 16'h0001;
  localparam logic [15:0] STATUS_SLIP_AM  = 16'h0002;
  localparam logic [15:0] STATUS_SLIP_DRM = 16'h0004;
  localparam logic [15:0] STATUS_HOP      = 16'h0008;
  localparam logic [15:0] CONTROL_SOFT_RESET = 16'h0001;

  // ==========================================================================
  // Hop timer, in core cycles
  // ==========================================================================
  localparam int SLOT_CYCLES      = 75;
  localparam int HOP_SLOTS        = 1024;
  localparam int HOP_CYCLES       = 76800;
  localparam int TAKE_CYCLES      = 2400;
  localparam int FRAME_CYCLES     = 3600;
  localparam int PRIMING_TAKES    = 3;
  localparam int ODD_FRAME_CYCLES = 1200;
  localparam int LOAD_CYCLES      = 800;
  localparam int FRAME_TOLERANCE  = 150;

  // ==========================================================================
  // Figure limits
  // ==========================================================================
  localparam int ITERATION_CYCLES_LIMIT   = 9000;
  localparam int ITERATIONS_PER_HOP_MIN   = 8;
  localparam int BANK_READ_CYCLES_LIMIT   = 5;
  localparam int BANK_READ_SPREAD_LIMIT   = 0;
  localparam int BANK_WRITE_CYCLES_LIMIT  = 4;
  localparam int BANK_WRITE_SPREAD_LIMIT  = 0;
  localparam int BANK_CONFLICTS_LIMIT     = 0;

  // ==========================================================================
  // Interface timing, in ns
  // ==========================================================================
  localparam real SPI_PERIOD_NS   = 100.0;
  localparam real SPI_SETUP_NS    = 50.0;
  localparam real SPI_GAP_NS      = 100.0;
  localparam real RESET_MIN_NS    = 1000.0;
  localparam real BIT_PER_CORE    = 37.5;

  // ==========================================================================
  // Register map rules
  // ==========================================================================
  function automatic bit is_listed(logic [6:0] address);
    return (address <= 7'h0C) || (address >= 7'h10 && address <= 7'h18);
  endfunction

  function automatic bit is_control(logic [6:0] address);
    return address >= REG_IRQ_ENABLE && address <= REG_DELAY;
  endfunction

  function automatic logic [15:0] reset_value(logic [6:0] address, int nmax);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_ITERATIONS:     return 16'(nmax);
      REG_CARRIER_LEVEL:  return CARRIER_LEVEL_RESET;
      REG_AM_DEPTH:       return AM_DEPTH_RESET;
      REG_DRM_LEVEL:      return DRM_LEVEL_RESET;
      REG_CLIP_PEAK:      return CLIP_PEAK_RESET;
      REG_CLIP_FLOOR:     return CLIP_FLOOR_RESET;
      REG_MASK_LOW:       return MASK_LOW_RESET;
      REG_MASK_HIGH:      return MASK_HIGH_RESET;
      REG_ITERATIONS_MAX: return 16'(nmax);
      default:            return 16'h0000;
    endcase
  endfunction

  // Value read back after a write of data to a control register
  function automatic logic [15:0] written_value(logic [6:0] address, logic [15:0] data, int nmax);
    int value;
    case (address)
      REG_IRQ_ENABLE:     return data & 16'h000F;
      REG_ITERATIONS:     return (int'(data) > nmax) ? 16'(nmax) : data;
      REG_CLIP_PEAK,
      REG_CLIP_FLOOR:     return data & 16'h7FFF;
      REG_MASK_LOW,
      REG_MASK_HIGH:      return {{4{data[11]}}, data[11:0]};
      REG_DELAY: begin
        value = int'($signed(data));
        if (value > 512) value = 512;
        if (value < -512) value = -512;
        return 16'(value);
      end
      default:            return data;
    endcase
  endfunction

endpackage
