  // DDY CONVENTION COPY
  // The port FIFOs read the convention through ddy_copy_q, a shift register behind ddy_active_q.
  // Every stage must equal ddy_active_q whenever a beat enters a FIFO. The names come from
  // qai_ddy_map.svh, which the netlist runs replace with one generated from the register map.
  `include "qai_ddy_map.svh"

  localparam int DDY_STAGES = `QAI_DDY_STAGES;

  logic [3:0]            ddy_push;             // a beat enters the FIFO of each port at the next edge
  logic [DDY_STAGES-1:0] ddy_copy;
  logic                  ddy_active;
  logic                  ddy_idle;

  assign ddy_push = `QAI_DDY_PUSH;
  assign ddy_copy = `QAI_DDY_COPY;
  assign ddy_active = `QAI_DDY_ACTIVE;
  assign ddy_idle = `QAI_DDY_IDLE;

  longint ddy_push_cycles [4][$];             // cycles at which the beats now in each port FIFO entered
  longint ddy_last_idle = -1;
  longint ddy_pushes = 0;
  longint ddy_bursts = 0;
  longint ddy_margin = -1;                    // acceptance of the last quad of a burst to its beat 0 push
  longint ddy_idle_margin = -1;               // last idle cycle to a push

  initial $display("ddy copy assertion: compiled, %0d stages, names from %s", DDY_STAGES, `QAI_DDY_BINDING);

  // Registers are read at the falling edge, where the netlist's have settled as well. A push seen
  // there happens at the next rising edge, which the bench counts as cycle + 1. idle_q high there
  // means that ddy_active_q could load at the edge just passed.
  always @(negedge clk) begin
    if (ddy_idle === 1'b1) ddy_last_idle = cycle;
    if (rst_n === 1'b1 && $isunknown(ddy_push)) begin
      fail($sformatf("ddy copy: FIFO push unknown (%b)", ddy_push));
    end
    for (int port = 0; port < 4; port++) begin
      if (ddy_push[port] === 1'b1) begin
        ddy_pushes++;
        if (ddy_copy !== {DDY_STAGES{ddy_active}}) begin
          fail($sformatf("ddy copy: beat into port %0d at cycle %0d with ddy_copy_q %b, ddy_active_q %b", port,
                         cycle + 1, ddy_copy, ddy_active));
        end
        if (rst_n === 1'b1) begin
          ddy_push_cycles[port].push_back(cycle + 1);
          if (ddy_last_idle >= 0 && (ddy_idle_margin < 0 || cycle + 1 - ddy_last_idle < ddy_idle_margin)) begin
            ddy_idle_margin = cycle + 1 - ddy_last_idle;
          end
        end
      end
    end

    // A core reset empties the FIFOs, and the bench takes no beat until it ends.
    if (rst_n !== 1'b1) begin
      for (int port = 0; port < 4; port++) ddy_push_cycles[port].delete();
    end
  end

  // Each beat taken at a port entered its FIFO at the oldest push not yet matched, since the FIFO
  // keeps order. Beat 0 of a burst that the scoreboard matched gives one margin.
  task automatic ddy_copy_beat(input int port, input int receiver, input bit first);
    longint entered;
    longint accepted;

    if (ddy_push_cycles[port].size() == 0) begin
      fail($sformatf("ddy copy: beat taken on port %0d without a FIFO push", port));
      return;
    end
    entered = ddy_push_cycles[port].pop_front();
    if (!first || burst_broken[receiver]) return;
    accepted = -1;
    for (int pixel = 0; pixel < 4; pixel++) begin
      int quad;

      quad = burst_owner[receiver][pixel];
      if (quad_accept_cycle[quad] > accepted) accepted = quad_accept_cycle[quad];
    end
    ddy_bursts++;
    if (ddy_margin < 0 || entered - accepted < ddy_margin) ddy_margin = entered - accepted;
  endtask

  task automatic ddy_copy_report();
    $display("ddy copy assertion: %0d FIFO pushes checked, %0d bursts measured", ddy_pushes, ddy_bursts);
    if (ddy_pushes == 0 || ddy_bursts == 0) begin
      fail("ddy copy: no FIFO push or no burst seen, the check did not run");
      return;
    end
    $display("FIGURE ddy_copy_margin_cycles %0d", ddy_margin);
    $display("FIGURE ddy_idle_to_push_cycles %0d", ddy_idle_margin);
    if (ddy_margin <= DDY_STAGES) begin
      fail($sformatf("ddy copy: a beat 0 entered its FIFO %0d cycles after its last quad was accepted, with %0d stages",
                     ddy_margin, DDY_STAGES));
    end
  endtask
