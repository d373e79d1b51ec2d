`timescale 1ns/1ps

// Checker of port A of one SRAM wrapper, bound into every sram_2p_512x32
package port_a_totals;
  int link_writes;
  int writes;
  int reads;
  int unread;
  int violations;
endpackage

module port_a_check (
  input logic       clk,
  input logic       write_enable,
  input logic [8:0] write_addr,
  input logic       read_enable,
  input logic [8:0] read_addr,
  input logic       bist_en
);

  bit unread[512];
  bit link_memory;

  // Link SRAMs sit in the groups' link columns, lane SRAMs in the lane FIFOs
  initial begin
    string path;
    path = $sformatf("%m");
    link_memory = 0;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_link")
        link_memory = 1;
  end

  // A hit is read on port B when its epoch drains, and its bucket is freed only after that, so a write to a
  // word that has not been read yet is a second write to one address while its bucket is busy
  always @(posedge clk) begin
    if (bist_en !== 1'b1) begin
      if (write_enable === 1'b1) begin
        port_a_totals::writes++;
        if (link_memory)
          port_a_totals::link_writes++;
        if (unread[write_addr]) begin
          port_a_totals::violations++;
          $error("address %0d written at %0.1f ns while it holds a word not yet read", write_addr, $realtime);
        end
        if (read_enable === 1'b1 && read_addr == write_addr) begin
          port_a_totals::violations++;
          $error("address %0d written and read in one cycle at %0.1f ns", write_addr, $realtime);
        end
      end
      if (read_enable === 1'b1) begin
        port_a_totals::reads++;
        if (unread[read_addr])
          port_a_totals::unread--;
        unread[read_addr] = 1'b0;
      end
      if (write_enable === 1'b1) begin
        if (!unread[write_addr])
          port_a_totals::unread++;
        unread[write_addr] = 1'b1;
      end
    end
  end

endmodule
