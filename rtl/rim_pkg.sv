// Sizes, field widths and unit latencies shared by the Hohoe-RIM units.
package rim_pkg;

  // SIZE
  localparam int LANES = 8;                      // correlator lanes, 4 or 8
  localparam int BEAT_CYCLES = 8 / LANES;         // cycles per sample-pair beat
  localparam int ANTENNAS = 64;
  localparam int BEATS_PER_SAMPLE = 8;

  // WINDOW
  localparam int FFT_LEN = 1024;
  localparam int CP_LEN = 72;
  localparam int SYMBOL_LEN = 1096;              // samples per symbol and number of bins
  localparam int LONG_EXTRA = 16;                // extra prefix samples of a long-prefix window
  localparam int WINDOW_SYMBOLS = 4;
  localparam int WINDOW_SAMPLES = WINDOW_SYMBOLS * SYMBOL_LEN;
  localparam int HISTORY_DEPTH = 128;

  // BINS
  localparam int BANKS = 5;
  localparam int BANK_ROWS = 256;
  localparam int BIN_M_SHIFT = 18;
  localparam int BIN_E_SHIFT = 7;

  // PRB
  localparam int PRBS = 273;
  localparam int PRB_BEATS = 137;
  localparam int COUNTED_SYMBOLS = 8;
  localparam int PRB_SHIFT = 8;

  // WIDTHS
  localparam int PROD_W = 17;                    // per-lane products and energy
  localparam int ACC_W = 23;                     // antenna accumulate
  localparam int CORR_W = 22;                    // record correlation fields
  localparam int ENERGY_W = 20;                  // record energy field
  localparam int PSUM_W = 29;                    // running correlation sum
  localparam int ESUM_W = 27;                    // running energy sum
  localparam int MAG_W = 58;                     // squared magnitude of the running sum
  localparam int MACC_W = 40;                    // bin metric field
  localparam int EACC_W = 24;                    // bin energy field
  localparam int RAMP_W = 32;                    // S0 and S1 fields
  localparam int TSUM_W = 41;                    // PRB-summed S0 and S1
  localparam int FIT_W = 15;                     // fitted delay, Q4.11

  // LATENCIES
  localparam int BIN_READ_LATENCY = 3;           // rd_req to rd_valid
  localparam int RAMP_READ_LATENCY = 3;

  // DISTANCE
  localparam int DISTANCE_SCALE = 639558;        // round(2^16 c / 30.72 MHz)

  // REPORT FIELDS
  localparam int RPT_SAMPLES_LSB = 0;
  localparam int RPT_SYMBOLS_LSB = 11;
  localparam int RPT_DELAY_LSB = 15;
  localparam int RPT_DETECTED = 29;
  localparam int RPT_SATURATED = 30;
  localparam int RPT_PROTOCOL_ERROR = 31;
  localparam int RPT_DISTANCE_LSB = 32;
  localparam int RPT_FIT_LSB = 49;
  localparam int RPT_ENERGY_LSB = 64;
  localparam int RPT_RUN_LSB = 88;
  localparam int RPT_METRIC_LSB = 96;

  // SAMPLE RECORD TAG
  typedef struct packed {
    logic       window_first;                    // record 0 of its window
    logic       window_last;                     // last record of its window
    logic       bin_en;                          // record updates a bin
    logic       bin_first;                       // write instead of add
    logic [2:0] bank;                            // k mod 5
    logic [7:0] row;                             // k div 5
  } smp_tag_t;

endpackage
