// AXI4 read subordinate with host memory
`timescale 1ns / 1ps
module axi_read_memory (
  input  logic clk,
  input  logic rst_n,
  input  logic arid,
  input  logic [47:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic [3:0] arcache,
  input  logic [2:0] arprot,
  input  logic arvalid,
  output logic arready,
  output logic rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);
  import laburnum_tb_pkg::*;

  typedef struct {
    bit id;
    longint unsigned address;
    int beats;
    int sent;
    longint ready_cycle;
  } read_t;

  // Settings, written by the test
  host_memory memory;
  random_source rng;
  random_source noise;
  int latency;
  int arready_percent;
  bit interleave;
  bit checking;

  // Results
  int error_count;
  longint reads_accepted [2];
  longint lines_accepted [2];
  longint beats_sent;
  int most_outstanding;
  int chase_samples [2];
  int chase_longest [2];
  longint unsigned chase_lines [longint unsigned][$];
  longint unsigned watch_address;
  longint watch_cycle;
  int watch_reads;
  longint watch_error_cycle;

  // Cycles that the reset synchronizer may hold the port after release
  localparam int RELEASE_CYCLES = 8;

  // State
  read_t pending [2][$];
  longint released;
  longint cycle;
  int outstanding;
  bit presenting;
  bit present_id;
  bit ar_waiting;
  logic [47:0] held_address;
  logic held_id;
  logic [7:0] held_length;
  longint beat_cycle [2][longint unsigned];
  bit chase_seen [2][longint unsigned];

  initial begin
    latency = 32;
    arready_percent = 100;
    interleave = 0;
    checking = 0;
    error_count = 0;
    reads_accepted[0] = 0;
    reads_accepted[1] = 0;
    lines_accepted[0] = 0;
    lines_accepted[1] = 0;
    beats_sent = 0;
    most_outstanding = 0;
    chase_samples[0] = 0;
    chase_samples[1] = 0;
    chase_longest[0] = 0;
    chase_longest[1] = 0;
    watch_address = '1;
    watch_cycle = -1;
    watch_reads = 0;
    watch_error_cycle = -1;
    cycle = 0;
    released = 0;
    outstanding = 0;
    presenting = 0;
    present_id = 0;
    ar_waiting = 0;
    held_address = 0;
    held_id = 0;
    held_length = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  // Note the first cycle in which a read of this address is offered, the reads of it that are accepted,
  // and the first beat with an error response from now on
  function automatic void watch(longint unsigned address);
    watch_address = address;
    watch_cycle = -1;
    watch_reads = 0;
    watch_error_cycle = -1;
  endfunction

  // Name a line of the parent on which the pick of a child depends
  function automatic void chase_depends(longint unsigned child, longint unsigned line);
    chase_lines[child].push_back(line);
  endfunction

  function automatic void report(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR: %0t axi: %s", $realtime, text);
    end
  endfunction

  // Forget every read, as a reset of both ends does
  function automatic void drop_all();
    pending[0].delete();
    pending[1].delete();
    outstanding = 0;
    presenting = 0;
    ar_waiting = 0;
  endfunction

  // Check one read address against the rules
  function automatic void check_read(logic id, logic [47:0] address, logic [7:0] length, logic [2:0] size,
                                     logic [1:0] burst, logic [3:0] cache, logic [2:0] protection);
    bit named;
    if (address[4:0] != 0) begin
      report($sformatf("araddr %h is not 32-byte aligned", address));
    end
    if (length > 3) begin
      report($sformatf("arlen %0d at %h is over 3", length, address));
    end
    if (int'(address[6:0]) + (int'(length) + 1) * 32 > 128) begin
      report($sformatf("read at %h of %0d beats crosses a 128-byte boundary", address, length + 1));
    end
    if (size != 3'd5) begin
      report($sformatf("arsize %0d at %h", size, address));
    end
    if (burst != 2'd1) begin
      report($sformatf("arburst %0d at %h", burst, address));
    end
    if (cache != 4'b0011 || protection != 3'b000) begin
      report($sformatf("arcache %b arprot %b at %h", cache, protection, address));
    end
    // Reads cover the lines of objects and strings, and nothing else
    named = 1;
    for (int line = 0; line <= int'(length[1:0]); line++) begin
      if (!memory.defined((longint'(address) >> 5) + line)) begin
        named = 0;
      end
    end
    if (!named) begin
      report($sformatf("read at %h of %0d beats (id %0d) covers a line outside every object and string", address,
                       length + 1, id));
    end
  endfunction

  // Present the next beat of one ID
  function automatic void present(bit id);
    longint unsigned line;
    line = (pending[id][0].address >> 5) + longint'(pending[id][0].sent);
    presenting = 1;
    present_id = id;
    rvalid <= 1'b1;
    rid <= id;
    rdata <= memory.beat_data(line, id);
    rresp <= memory.response(line, id);
    rlast <= (pending[id][0].sent == pending[id][0].beats - 1);
  endfunction

  // Reset of the core domain drops every read at once
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_all();
      rvalid <= 1'b0;
      arready <= 1'b0;
      released = cycle + 1;
    end else begin
      cycle++;

      // Address handshake
      if (checking && $isunknown(arvalid)) begin
        report("arvalid is unknown");
      end
      if (ar_waiting && !arvalid) begin
        report($sformatf("arvalid fell before its handshake at %h", held_address));
      end
      if (ar_waiting && arvalid && (araddr !== held_address || arid !== held_id || arlen !== held_length)) begin
        report("read address changed before its handshake");
      end
      if (arvalid === 1'b1 && watch_cycle < 0 && longint'(araddr) == watch_address) begin
        watch_cycle = cycle;
      end

      // Time a dependent read from the last beat on which its pick depends
      if (arvalid && !ar_waiting && chase_lines.exists(longint'(araddr)) &&
          !chase_seen[arid].exists(longint'(araddr))) begin
        longint last_beat;
        bit all_seen;
        chase_seen[arid][longint'(araddr)] = 1;
        last_beat = -1;
        all_seen = 1;
        foreach (chase_lines[longint'(araddr)][k]) begin
          longint unsigned line;
          line = chase_lines[longint'(araddr)][k];
          if (!beat_cycle[arid].exists(line)) begin
            all_seen = 0;
          end else if (beat_cycle[arid][line] > last_beat) begin
            last_beat = beat_cycle[arid][line];
          end
        end
        if (all_seen) begin
          int chase;
          chase = int'(cycle - last_beat) - 1;
          chase_samples[arid]++;
          if (chase > chase_longest[arid]) begin
            chase_longest[arid] = chase;
          end
        end
      end
      if (arvalid && arready) begin
        read_t entry;
        check_read(arid, araddr, arlen, arsize, arburst, arcache, arprot);
        if (outstanding >= 16) begin
          report($sformatf("a 17th read is outstanding at %h", araddr));
        end
        entry.id = arid;
        entry.address = longint'(araddr);
        entry.beats = int'(arlen[1:0]) + 1;
        entry.sent = 0;
        entry.ready_cycle = cycle + longint'(latency);
        pending[arid].push_back(entry);
        outstanding++;
        reads_accepted[arid]++;
        lines_accepted[arid] += entry.beats;
        if (entry.address == watch_address) begin
          watch_reads++;
        end
        if (outstanding > most_outstanding) begin
          most_outstanding = outstanding;
        end
        ar_waiting = 0;
      end else begin
        ar_waiting = arvalid;
        held_address = araddr;
        held_id = arid;
        held_length = arlen;
      end

      // Data handshake
      if (checking && !rready && cycle - released > RELEASE_CYCLES) begin
        report("rready is low outside reset");
      end
      if (presenting && rvalid && rready) begin
        longint unsigned line;
        line = (pending[present_id][0].address >> 5) + longint'(pending[present_id][0].sent);
        beat_cycle[present_id][line] = cycle;
        if (rresp != 2'b00 && watch_error_cycle < 0) begin
          watch_error_cycle = cycle;
        end
        beats_sent++;
        pending[present_id][0].sent++;
        if (pending[present_id][0].sent == pending[present_id][0].beats) begin
          void'(pending[present_id].pop_front());
          outstanding--;
        end
        presenting = 0;
        rvalid <= 1'b0;
      end

      // Next beat, in order within each ID
      if (!presenting) begin
        bit ready [2];
        for (int id = 0; id < 2; id++) begin
          ready[id] = pending[id].size() > 0 && pending[id][0].ready_cycle <= cycle + 1;
        end
        if (ready[0] && ready[1]) begin
          if (interleave) begin
            present(rng.chance(50));
          end else if (pending[0][0].sent > 0) begin
            present(0);
          end else if (pending[1][0].sent > 0) begin
            present(1);
          end else begin
            present(pending[1][0].ready_cycle < pending[0][0].ready_cycle);
          end
        end else if (ready[0]) begin
          present(0);
        end else if (ready[1]) begin
          present(1);
        end
      end

      // Drive changing data while no beat is offered
      if (!presenting) begin
        rid <= noise.chance(50);
        rdata <= {noise.next64(), noise.next64(), noise.next64(), noise.next64()};
        rresp <= 2'(noise.below(4));
        rlast <= noise.chance(50);
      end

      // Address back-pressure
      arready <= (arready_percent >= 100) ? 1'b1 : rng.chance(arready_percent);
    end
  end

endmodule
