// Switching activity of the lane under its testbench
module lane_activity_dump;

    string path;

    initial begin
        if (!$value$plusargs("activity=%s", path))
            path = "lane.saif";
        $dumpfile(path);
        $dumpvars(0, astc_lane_tb.dut);
    end

endmodule

bind astc_lane_tb lane_activity_dump activity_dump();
