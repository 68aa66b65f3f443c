// Data credits and payload words of a TLP, from its payload bit and length
function [SIZE_W-1:0] data_credits;
    input       has_data;
    input [9:0] len;
    reg [10:0] dws;
    begin
        dws = (len == 10'd0) ? 11'd1024 : {1'b0, len};
        if (has_data)
            data_credits = {1'b0, dws[10:2]} + {9'd0, |dws[1:0]};
        else
            data_credits = {SIZE_W{1'b0}};
    end
endfunction

function [9:0] payload_words;
    input       payload;
    input [9:0] len;
    reg [10:0] dws;
    begin
        dws = (len == 10'd0) ? 11'd1024 : {1'b0, len};
        if (payload)
            payload_words = dws[10:1] + {9'd0, dws[0]};
        else
            payload_words = 10'd0;
    end
endfunction

