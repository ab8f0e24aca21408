// Copied register set, shared by the register file and its link copy
package canceller_pkg;

  // GROUPn_CFG0 to GROUPn_CFG2 of one group
  typedef struct packed {
    logic [3:0] leak;
    logic [8:0] float_delay1;
    logic [8:0] float_delay0;
    logic [4:0] ref_level;
    logic [1:0] float_en;
    logic [1:0] nbr_en;
    logic [5:0] echo_delay;
    logic [3:0] freeze;
    logic [3:0] step;
  } group_config_t;

  // CONTROL
  typedef struct packed {
    logic [8:0] capture_post;
    logic [1:0] capture_wire;
    logic [1:0] capture_group;
    logic       capture_trigger;
    logic       capture_mode;
    logic       capture_arm;
    logic       die_role;
    logic       train_en;
  } control_t;

  typedef struct packed {
    group_config_t [3:0] group;
    control_t            control;
  } copied_config_t;

  // Reset values
  localparam group_config_t GROUP_RESET = '{
    leak:         4'd2,
    float_delay1: 9'd20,
    float_delay0: 9'd20,
    ref_level:    5'd8,
    float_en:     2'b00,
    nbr_en:       2'b11,
    echo_delay:   6'd16,
    freeze:       4'h0,
    step:         4'd3
  };

  // The end groups reset with their missing neighbour disabled.
  localparam group_config_t GROUP0_RESET = '{
    leak:         4'd2,
    float_delay1: 9'd20,
    float_delay0: 9'd20,
    ref_level:    5'd8,
    float_en:     2'b00,
    nbr_en:       2'b10,
    echo_delay:   6'd16,
    freeze:       4'h0,
    step:         4'd3
  };

  localparam group_config_t GROUP3_RESET = '{
    leak:         4'd2,
    float_delay1: 9'd20,
    float_delay0: 9'd20,
    ref_level:    5'd8,
    float_en:     2'b00,
    nbr_en:       2'b01,
    echo_delay:   6'd16,
    freeze:       4'h0,
    step:         4'd3
  };

  localparam copied_config_t CONFIG_RESET = '{
    group:   '{GROUP3_RESET, GROUP_RESET, GROUP_RESET, GROUP0_RESET},
    control: '0
  };

  // Link-backed read kinds
  localparam logic [1:0] READ_STATUS  = 2'd0;
  localparam logic [1:0] READ_COEF    = 2'd1;
  localparam logic [1:0] READ_CAPTURE = 2'd2;
  localparam logic [1:0] READ_COUNT   = 2'd3;

endpackage
