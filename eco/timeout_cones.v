module timeout_cones (
    input  wire [6:0]  prescaler,
    input  wire        tick,
    input  wire        tick_next,
    input  wire [7:0]  ticks,
    input  wire [3:0]  expire,
    input  wire [3:0]  locked,
    input  wire [3:0]  marker_valid,
    input  wire [7:0]  payload_low,
    input  wire [7:0]  local_epoch_low,
    input  wire [3:0]  enable_old,
    input  wire [3:0]  locked_next_old,
    input  wire [3:0]  have_marker_next_old,
    input  wire [3:0]  joined_next_old,
    output wire [6:0]  prescaler_next,
    output wire        tick_d,
    output wire        tick_next_d,
    output wire [7:0]  ticks_next,
    output wire [3:0]  expire_next,
    output wire [3:0]  enable_new,
    output wire [3:0]  locked_next_new,
    output wire [3:0]  have_marker_next_new,
    output wire [3:0]  joined_next_new
);
    assign prescaler_next = prescaler + 7'd1;
    assign tick_d         = (prescaler == 7'd126);
    assign tick_next_d    = (prescaler == 7'd125);
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            wire [1:0] count   = ticks[2*link +: 2];
            wire       moves   = marker_valid[link] && (payload_low[2*link +: 2] != local_epoch_low[2*link +: 2]);
            wire       restart = !locked[link] || moves;
            wire       timeout = expire[link] && locked[link];
            assign ticks_next[2*link +: 2] = restart ? 2'd0 : count + {1'b0, tick};
            assign expire_next[link]       = !restart && tick_next && (count == 2'd3);
            assign enable_new[link]        = enable_old[link] || timeout;
            assign locked_next_new[link]      = locked_next_old[link] && !timeout;
            assign have_marker_next_new[link] = have_marker_next_old[link] && !timeout;
            assign joined_next_new[link]      = joined_next_old[link] && !timeout;
        end
    endgenerate
endmodule
