module blk (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;

 wire _0_;
endmodule
