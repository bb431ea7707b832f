// Types and constants shared by the Gusli-CAL units.
package gusli_pkg;

  // FFT ENGINE

  localparam int FFT_PASSES = 10;
  localparam int BANK_WORDS = 256;
  localparam int FFT_READ_TO_WRITE = 7;  // bank read edge to write-back edge

  // Fields are ordered by the cycle in which a lane uses them. With a read
  // command on the bus in cycle n, the lane loads its raw read data in n+2,
  // swaps the operands in n+3, takes the coefficient in n+4 and registers
  // the write-back in n+7. The pair fields hold for a whole pass.
  typedef struct packed {
    logic        read_enable;
    logic        read_pair;
    logic [7:0]  read_address_even;   // bank of even index parity
    logic [7:0]  read_address_odd;    // bank of odd index parity
    logic        pass_start;          // with the first read of every pass
    logic        window_pass;         // level through pass 0 and its drain
    logic        read_data_valid;
    logic        operand_swap;        // operand a sits in the odd bank
    logic [31:0] coefficient;         // twiddle {wr, wi} or window {w(2k+1), w(2k)}
    logic        write_enable;
    logic        write_pair;
    logic [7:0]  write_address_even;
    logic [7:0]  write_address_odd;
    logic        write_swap;
    logic        finish;              // publish the block exponent
  } lane_control_t;

  typedef struct packed {
    logic [4:0] exponent;             // of the last completed FFT
  } lane_status_t;

endpackage
