// ----------------------------------------------------------------------------
// itria_ostage.sv : rounding, estimate buffers and stream readers
// ----------------------------------------------------------------------------
module itria_ostage
    import itria_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                rst_hs,
    input  logic                                scan_mode,

    // solver results, one step of five slots
    input  logic                                res_valid,
    input  logic [4:0]                          res_slot_valid,
    input  logic [4:0][1:0]                     res_antenna,
    input  logic [4:0][7:0]                     res_addr,
    input  logic [4:0][1:0][1:0][ACC_BITS-1:0]  res_acc,
    input  logic                                grp_done_valid,
    input  group_desc_t                         grp_done_desc,
    output logic                                est_slot_release,

    // symbol closing
    output logic                                srv_close,
    output logic                                int_close,

    // served-port estimates
    output logic [127:0]                        est_srv_data,
    output logic [6:0]                          est_srv_group,
    output logic [1:0]                          est_srv_port,
    output logic                                est_srv_last,
    output logic                                est_srv_empty,
    output logic                                est_srv_valid,
    input  logic                                est_srv_ready,

    // interferer estimates
    output logic [127:0]                        est_int_data,
    output logic [6:0]                          est_int_group,
    output logic [1:0]                          est_int_port,
    output logic                                est_int_last,
    output logic                                est_int_empty,
    output logic                                est_int_valid,
    input  logic                                est_int_ready
);

    localparam int RESULT_SLOTS = 5;

    // Cycles from a done pulse to the hand-over of its group. The done pulse
    // can share a cycle with the group's last result pulse, whose words leave
    // their queues at most seven cycles later. The first read request of the
    // group comes seven cycles after the done pulse, and a write turn with a
    // word queued grants no read.
    localparam int SETTLE = 5;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    // round half up and saturate, (acc + 128) >>> 8 taken as acc[24:8] + acc[7]
    function automatic logic [EST_BITS-1:0] round_saturate(input logic [24:7] value);
        logic [17:0] rounded;
        rounded = {value[24], value[24:8]} + 18'(value[7]);
        if (~rounded[17] & (rounded[16:15] != 2'b00)) begin
            round_saturate = 16'h7fff;
        end else if (rounded[17] & (rounded[16:15] != 2'b11)) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = rounded[15:0];
        end
    endfunction

    function automatic logic [RING_SLOTS-1:0] next_slot(input logic [RING_SLOTS-1:0] slot);
        next_slot = {slot[RING_SLOTS-2:0], slot[RING_SLOTS-1]};
    endfunction

    function automatic group_desc_t slot_desc(input group_desc_t descs [RING_SLOTS], input logic [RING_SLOTS-1:0] slot);
        slot_desc = '0;
        for (int entry = 0; entry < RING_SLOTS; entry++) begin
            slot_desc = slot_desc | (descs[entry] & {$bits(group_desc_t){slot[entry]}});
        end
    endfunction

    function automatic logic [RESULT_SLOTS-1:0] lowest_slot(input logic [RESULT_SLOTS-1:0] match);
        lowest_slot = match & ~(match - RESULT_SLOTS'(1));
    endfunction

    function automatic logic [RESULT_SLOTS-1:0] highest_slot(input logic [RESULT_SLOTS-1:0] match);
        highest_slot = '0;
        for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
            if (match[slot]) begin
                highest_slot = RESULT_SLOTS'(1) << slot;
            end
        end
    endfunction

    // a queued or rounded word waits for this address, for the checks only
    function automatic logic queue_holds(input logic [1:0] count, input logic head, input logic [1:0][7:0] addr, input logic [7:0] read);
        queue_holds = ((count == 2'd2) & ((addr[0] == read) | (addr[1] == read))) | ((count == 2'd1) & (addr[head] == read));
    endfunction

    function automatic logic round_holds(input logic [RESULT_SLOTS-1:0] valid, input logic [RESULT_SLOTS-1:0][7:0] addr, input logic [7:0] read);
        round_holds = 1'b0;
        for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
            round_holds = round_holds | (valid[slot] & (addr[slot] == read));
        end
    endfunction

    function automatic logic [2:0] count_slots(input logic [RESULT_SLOTS-1:0] match);
        count_slots = '0;
        for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
            count_slots = count_slots + 3'(match[slot]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Estimate ring, one entry per slot in solve order
    // ------------------------------------------------------------------------
    // Slot pointers are one-hot. An entry is valid from its done pulse and
    // ready once its words are in the buffers.
    group_desc_t           entry_desc [RING_SLOTS];
    logic [RING_SLOTS-1:0] entry_valid;
    logic [RING_SLOTS-1:0] entry_ready;
    logic [RING_SLOTS-1:0] entry_srv_done;
    logic [RING_SLOTS-1:0] entry_int_done;

    logic [RING_SLOTS-1:0] write_slot;
    logic [RING_SLOTS-1:0] ready_slot;
    logic [RING_SLOTS-1:0] release_slot;
    logic [RING_SLOTS-1:0] srv_slot;
    logic [RING_SLOTS-1:0] int_slot;

    logic [SETTLE-1:0]     settle;
    logic                  settled;
    logic                  srv_finish;
    logic                  int_finish;
    logic                  release_ready;

    assign settled       = settle[SETTLE-1];
    assign release_ready = |(release_slot & entry_valid & entry_srv_done & entry_int_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid      <= '0;
            entry_ready      <= '0;
            entry_srv_done   <= '0;
            entry_int_done   <= '0;
            settle           <= '0;
            write_slot       <= RING_SLOTS'(1);
            ready_slot       <= RING_SLOTS'(1);
            release_slot     <= RING_SLOTS'(1);
            srv_slot         <= RING_SLOTS'(1);
            int_slot         <= RING_SLOTS'(1);
            est_slot_release <= 1'b0;
        end else begin
            for (int entry = 0; entry < RING_SLOTS; entry++) begin
                if (grp_done_valid & write_slot[entry]) begin
                    entry_valid[entry]    <= 1'b1;
                    entry_ready[entry]    <= 1'b0;
                    entry_srv_done[entry] <= 1'b0;
                    entry_int_done[entry] <= 1'b0;
                end else begin
                    if (release_ready & release_slot[entry]) begin
                        entry_valid[entry] <= 1'b0;
                        entry_ready[entry] <= 1'b0;
                    end else if (settled & ready_slot[entry]) begin
                        entry_ready[entry] <= 1'b1;
                    end
                    if (srv_finish & srv_slot[entry]) begin
                        entry_srv_done[entry] <= 1'b1;
                    end
                    if (int_finish & int_slot[entry]) begin
                        entry_int_done[entry] <= 1'b1;
                    end
                end
            end
            settle <= {settle[SETTLE-2:0], grp_done_valid};
            if (grp_done_valid) begin
                write_slot <= next_slot(write_slot);
            end
            if (settled) begin
                ready_slot <= next_slot(ready_slot);
            end
            if (srv_finish) begin
                srv_slot <= next_slot(srv_slot);
            end
            if (int_finish) begin
                int_slot <= next_slot(int_slot);
            end
            if (release_ready) begin
                release_slot <= next_slot(release_slot);
            end
            est_slot_release <= release_ready;
        end
    end

    // descriptors are read only behind entry_ready
    for (genvar entry = 0; entry < RING_SLOTS; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (grp_done_valid & write_slot[entry]) begin
                entry_desc[entry] <= grp_done_desc;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream heads
    // ------------------------------------------------------------------------
    group_desc_t srv_desc;
    group_desc_t int_desc;
    logic [3:0]  srv_active;
    logic [3:0]  int_active;

    assign srv_desc   = slot_desc(entry_desc, srv_slot);
    assign int_desc   = slot_desc(entry_desc, int_slot);
    assign srv_active = {srv_desc.set1, srv_desc.set0};
    assign int_active = {int_desc.set1, int_desc.set0};

    // ------------------------------------------------------------------------
    // Rounded results, one register per result slot
    // ------------------------------------------------------------------------
    logic [RESULT_SLOTS-1:0]       round_valid;
    logic [RESULT_SLOTS-1:0][1:0]  round_antenna;
    logic [RESULT_SLOTS-1:0][7:0]  round_addr;
    logic [RESULT_SLOTS-1:0][63:0] round_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            round_valid <= '0;
        end else begin
            round_valid <= res_valid ? res_slot_valid : '0;
        end
    end

    for (genvar slot = 0; slot < RESULT_SLOTS; slot++) begin : g_round
        logic        round_clock;
        logic [1:0]  antenna;
        logic [7:0]  addr;
        logic [63:0] word;

        itria_clkgate u_gate (
            .clk     (clk),
            .en      ((res_valid & res_slot_valid[slot]) | rst),
            .test_en (scan_mode),
            .gclk    (round_clock)
        );

        // port q = 0 in bits 31:0, q = 1 in bits 63:32, I below Q
        always_ff @(posedge round_clock) begin
            antenna <= res_antenna[slot];
            addr    <= res_addr[slot];
            word    <= {round_saturate(res_acc[slot][1][1][24:7]), round_saturate(res_acc[slot][1][0][24:7]),
                        round_saturate(res_acc[slot][0][1][24:7]), round_saturate(res_acc[slot][0][0][24:7])};
        end

        assign round_antenna[slot] = antenna;
        assign round_addr[slot]    = addr;
        assign round_word[slot]    = word;
    end

    // ------------------------------------------------------------------------
    // Write and read turns
    // ------------------------------------------------------------------------
    // One cycle in three is a write turn, so every six cycles give each
    // buffer two writes. A reader may also take a write turn in which no
    // buffer has a word queued.
    logic [2:0] turn;
    logic       write_turn;
    logic       queues_empty;
    logic       read_open;

    assign write_turn = turn[0];
    assign read_open  = ~write_turn | queues_empty;

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 3'b001;
        end else begin
            turn <= {turn[1:0], turn[2]};
        end
    end

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------
    logic       srv_want;
    logic       int_want;
    logic [7:0] srv_addr;
    logic [7:0] int_addr;
    logic       srv_grant;
    logic       int_grant;
    logic       srv_first;
    logic       read_grant;
    logic [7:0] read_addr;

    // a reader takes any open turn the other does not claim, else they alternate
    assign srv_grant  = read_open & srv_want & (~int_want | srv_first);
    assign int_grant  = read_open & int_want & (~srv_want | ~srv_first);
    assign read_grant = srv_grant | int_grant;
    assign read_addr  = srv_grant ? srv_addr : int_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            srv_first <= 1'b1;
        end else if (srv_grant) begin
            srv_first <= 1'b0;
        end else if (int_grant) begin
            srv_first <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Write queues, two words for each antenna
    // ------------------------------------------------------------------------
    logic [3:0]       queue_busy;
    logic [3:0]       write_take;
    logic [3:0][7:0]  write_addr;
    logic [3:0][63:0] write_word;

    assign queues_empty = queue_busy == 4'd0;

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_queue
        logic [RESULT_SLOTS-1:0] match;
        logic [RESULT_SLOTS-1:0] first;
        logic [RESULT_SLOTS-1:0] second;
        logic [2:0]              push_count;
        logic                    push_one;
        logic                    push_two;
        logic [63:0]             first_word;
        logic [63:0]             second_word;
        logic [7:0]              first_addr;
        logic [7:0]              second_addr;

        logic [1:0]              count;
        logic                    tail;
        logic                    head;
        logic [1:0]              load_entry;
        logic [1:0][63:0]        entry_word;
        logic [1:0][7:0]         entry_addr;

        // results of this antenna, lowest slot first
        always_comb begin
            for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
                match[slot] = round_valid[slot] & (round_antenna[slot] == 2'(antenna));
            end
            first       = lowest_slot(match);
            second      = highest_slot(match);
            push_count  = count_slots(match);
            first_word  = '0;
            second_word = '0;
            first_addr  = '0;
            second_addr = '0;
            for (int slot = 0; slot < RESULT_SLOTS; slot++) begin
                first_word  = first_word | (round_word[slot] & {64{first[slot]}});
                second_word = second_word | (round_word[slot] & {64{second[slot]}});
                first_addr  = first_addr | (round_addr[slot] & {8{first[slot]}});
                second_addr = second_addr | (round_addr[slot] & {8{second[slot]}});
            end
        end

        assign push_one = match != '0;
        assign push_two = first != second;

        // entries
        assign load_entry[0] = (push_one & ~tail) | (push_two & tail);
        assign load_entry[1] = (push_one & tail) | (push_two & ~tail);

        for (genvar entry = 0; entry < 2; entry++) begin : g_entry
            logic        entry_clock;
            logic [63:0] word;
            logic [7:0]  addr;

            itria_clkgate u_gate (
                .clk     (clk),
                .en      (load_entry[entry] | rst),
                .test_en (scan_mode),
                .gclk    (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                word <= (tail == 1'(entry)) ? first_word : second_word;
                addr <= (tail == 1'(entry)) ? first_addr : second_addr;
            end

            assign entry_word[entry] = word;
            assign entry_addr[entry] = addr;
        end

        // pointers
        always_ff @(posedge clk) begin
            if (rst) begin
                count <= 2'd0;
                tail  <= 1'b0;
                head  <= 1'b0;
            end else begin
                count <= count + push_count[1:0] - 2'(write_take[antenna]);
                tail  <= tail ^ push_one ^ push_two;
                head  <= head ^ write_take[antenna];
            end
        end

        assign queue_busy[antenna] = count != 2'd0;
        assign write_take[antenna] = write_turn & queue_busy[antenna];
        assign write_addr[antenna] = entry_addr[head];
        assign write_word[antenna] = entry_word[head];

        // checks
        assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push_count > 3'd2));
        assert property (@(posedge clk) disable iff (rst !== 1'b0) !((3'(count) + push_count - 3'(write_take[antenna])) > 3'd2));
        assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_grant & queue_holds(count, head, entry_addr, read_addr)));
    end

    // ------------------------------------------------------------------------
    // Estimate buffers, one per antenna
    // ------------------------------------------------------------------------
    logic [3:0]       ram_ce;
    logic [3:0]       ram_we;
    logic [3:0][63:0] ram_rdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_ce <= '0;
            ram_we <= '0;
        end else begin
            ram_ce <= write_take | {4{read_grant}};
            ram_we <= write_take;
        end
    end

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : u_est_ram
        logic        wdata_clock;
        logic [7:0]  addr;
        logic [63:0] wdata;

        // address is used only with ram_ce
        always_ff @(posedge clk) begin
            addr <= write_take[antenna] ? write_addr[antenna] : read_addr;
        end

        itria_clkgate u_wdata_gate (
            .clk     (clk),
            .en      (write_take[antenna] | rst),
            .test_en (scan_mode),
            .gclk    (wdata_clock)
        );

        always_ff @(posedge wdata_clock) begin
            wdata <= write_word[antenna];
        end

        itria_sram_256x64 u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .ce        (ram_ce[antenna]),
            .we        (ram_we[antenna]),
            .addr      (addr),
            .wdata     (wdata),
            .rdata     (ram_rdata[antenna])
        );
    end

    // ------------------------------------------------------------------------
    // Served stream
    // ------------------------------------------------------------------------
    itria_est_reader u_srv_reader (
        .clk          (clk),
        .rst          (rst),
        .rst_hs       (rst_hs),
        .scan_mode    (scan_mode),
        .group_valid  (|(srv_slot & entry_ready & ~entry_srv_done)),
        .group_index  (srv_desc.group),
        .group_prbs   (srv_desc.prbs),
        .group_ports  (srv_active & srv_desc.served),
        .group_last   (srv_desc.last),
        .group_slot   (srv_slot[4:1]),
        .group_finish (srv_finish),
        .read_want    (srv_want),
        .read_addr    (srv_addr),
        .read_grant   (srv_grant),
        .read_data    (ram_rdata),
        .est_data     (est_srv_data),
        .est_group    (est_srv_group),
        .est_port     (est_srv_port),
        .est_last     (est_srv_last),
        .est_empty    (est_srv_empty),
        .est_valid    (est_srv_valid),
        .est_ready    (est_srv_ready),
        .close        (srv_close)
    );

    // ------------------------------------------------------------------------
    // Interferer stream
    // ------------------------------------------------------------------------
    itria_est_reader u_int_reader (
        .clk          (clk),
        .rst          (rst),
        .rst_hs       (rst_hs),
        .scan_mode    (scan_mode),
        .group_valid  (|(int_slot & entry_ready & ~entry_int_done)),
        .group_index  (int_desc.group),
        .group_prbs   (int_desc.prbs),
        .group_ports  (int_active & ~int_desc.served),
        .group_last   (int_desc.last),
        .group_slot   (int_slot[4:1]),
        .group_finish (int_finish),
        .read_want    (int_want),
        .read_addr    (int_addr),
        .read_grant   (int_grant),
        .read_data    (ram_rdata),
        .est_data     (est_int_data),
        .est_group    (est_int_group),
        .est_port     (est_int_port),
        .est_last     (est_int_last),
        .est_empty    (est_int_empty),
        .est_valid    (est_int_valid),
        .est_ready    (est_int_ready),
        .close        (int_close)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(grp_done_valid & |(write_slot & entry_valid)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_grant & round_holds(round_valid, round_addr, read_addr)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_grant & |write_take));

endmodule
