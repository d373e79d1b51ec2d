module timeout_cones (
    input  wire [5:0]  prescaler,
    input  wire        tick,
    input  wire        tick_next,
    input  wire [11:0] ticks,
    input  wire [3:0]  expire,
    input  wire [3:0]  locked,
    input  wire [3:0]  marker_valid,
    input  wire [7:0]  payload_low,
    input  wire [7:0]  local_epoch_low,
    input  wire [3:0]  enable_old,
    input  wire [3:0]  locked_next_old,
    input  wire [3:0]  have_marker_next_old,
    input  wire [3:0]  joined_next_old,
    output wire [5:0]  prescaler_next,
    output wire        tick_d,
    output wire        tick_next_d,
    output wire [11:0] ticks_next,
    output wire [3:0]  expire_next,
    output wire [3:0]  enable_new,
    output wire [3:0]  locked_next_new,
    output wire [3:0]  have_marker_next_new,
    output wire [3:0]  joined_next_new
);
    assign prescaler_next = prescaler + 6'd1;
    assign tick_d         = (prescaler == 6'd62);
    assign tick_next_d    = (prescaler == 6'd61);
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            wire [2:0] count   = ticks[3*link +: 3];
            wire       moves   = marker_valid[link] && (payload_low[2*link +: 2] != local_epoch_low[2*link +: 2]);
            wire       restart = !locked[link] || moves;
            wire       timeout = expire[link] && locked[link];
            assign ticks_next[3*link +: 3] = restart ? 3'd0 : count + {2'd0, tick};
            assign expire_next[link]       = !restart && tick_next && (count == 3'd6);
            assign enable_new[link]        = enable_old[link] || timeout;
            assign locked_next_new[link]      = locked_next_old[link] && !timeout;
            assign have_marker_next_new[link] = have_marker_next_old[link] && !timeout;
            assign joined_next_new[link]      = joined_next_old[link] && !timeout;
        end
    endgenerate
endmodule
