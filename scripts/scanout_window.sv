// Prints the times of the first and last scanout beats of a bench run.
module scanout_window;

    int beats = 0;
    realtime first_beat = 0.0;
    realtime last_beat = 0.0;

    always @(posedge vdcm_decoder_tb.clk) begin
        if (vdcm_decoder_tb.rst_n === 1'b1 && vdcm_decoder_tb.so_valid === 1'b1 && vdcm_decoder_tb.so_ready === 1'b1) begin
            if (beats == 0)
                first_beat = $realtime;
            last_beat = $realtime;
            beats++;
        end
    end

    // A run for the window's activity alone stops at the end of the last beat
    realtime stop_ns;
    initial begin
        if ($value$plusargs("scanout_stop_ns=%f", stop_ns)) begin
            #(stop_ns * 1ns);
            $finish;
        end
    end

    final begin
        $display("SCANOUT beats %0d first %0.3f last %0.3f ns", beats, first_beat, last_beat);
    end

endmodule
