module reset_watch #(
    parameter string NAME = "rst_n"
) (
    input wire reset_n
);

    int watch = -1;

    // The watch is bound into the module that holds the reset, so its own path less its instance name is
    // that module's.
    function automatic string parent(input string path);
        for (int at = path.len() - 1; at > 0; at--)
            if (path[at] == ".")
                return path.substr(0, at - 1);
        return path;
    endfunction

    initial begin
        watch = reset_watch_pkg::enrol({parent($sformatf("%m")), ".", NAME});
        reset_watch_pkg::level[watch] = reset_n;
    end

    always @(reset_n)
        if (watch >= 0)
            reset_watch_pkg::level[watch] = reset_n;

endmodule

// RESETS WATCHED
// The distribution registers of the core reset and the reset pin of every partition. Only the four-state
// runs of the RTL bind these, since sign-off's design check refuses bind and a netlist has no top_reset.
bind top_reset reset_watch #(.NAME("core_rst_n")) u_watch_core (.reset_n(core_rst_n));
bind top_reset reset_watch #(.NAME("output_rst_n")) u_watch_output (.reset_n(output_rst_n));
bind top_reset reset_watch #(.NAME("framer_rst_n")) u_watch_framer (.reset_n(framer_rst_n));
bind top_reset reset_watch #(.NAME("part_rst_n[0]")) u_watch_part0 (.reset_n(part_rst_n[0]));
bind top_reset reset_watch #(.NAME("part_rst_n[1]")) u_watch_part1 (.reset_n(part_rst_n[1]));
bind top_reset reset_watch #(.NAME("part_rst_n[2]")) u_watch_part2 (.reset_n(part_rst_n[2]));
bind top_reset reset_watch #(.NAME("part_rst_n[3]")) u_watch_part3 (.reset_n(part_rst_n[3]));
bind pfb_part reset_watch #(.NAME("rst_n")) u_watch_pin (.reset_n(rst_n));
