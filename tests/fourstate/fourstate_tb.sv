// Four-state reset check: no control output of seaboard_gmp is unknown once reset has acted
`timescale 1ns / 1ps

module fourstate_tb;

    localparam real PROC_HALF_NS = 4.3475;
    localparam real HCLK_HALF_NS = 10.0;
    localparam int  RESET_HCLK_CYCLES = 16;
    localparam int  RUN_HCLK_CYCLES = 600;
    localparam logic [31:0] ID_VALUE = 32'h5347_0008;

    // Ports
    logic         proc_clk = 1'b0;
    logic         proc_rst_n = 1'b0;
    logic         pc_valid = 1'b0;
    wire          pc_ready;
    logic [47:0]  pc_data = 48'd0;
    logic         pc_pulse_start = 1'b0;
    logic         pc_dwell_start = 1'b0;
    wire          md_valid;
    logic         md_ready = 1'b1;
    wire  [127:0] md_data;
    wire          md_last;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = 12'd0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = 32'd0;
    logic         ahb_hready = 1'b1;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    wire          dwell_irq;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;

    seaboard_gmp dut (
        .proc_clk       (proc_clk),
        .proc_rst_n     (proc_rst_n),
        .pc_valid       (pc_valid),
        .pc_ready       (pc_ready),
        .pc_data        (pc_data),
        .pc_pulse_start (pc_pulse_start),
        .pc_dwell_start (pc_dwell_start),
        .md_valid       (md_valid),
        .md_ready       (md_ready),
        .md_data        (md_data),
        .md_last        (md_last),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .dwell_irq      (dwell_irq),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Clocks
    always #(PROC_HALF_NS) proc_clk = ~proc_clk;
    always #(HCLK_HALF_NS) hclk = ~hclk;

    // Output checks
    // Outputs are sampled at the falling edges, half a period after they
    // launch, so that zero-delay cells in a netlist can't race the sampling.
    // Both resets clear their flops asynchronously, so checking starts while
    // they are still held.
    localparam int CONTROL_BITS = 14;
    localparam string CONTROL_NAMES [CONTROL_BITS] = '{
        "pc_ready", "md_valid", "md_last", "ahb_hreadyout", "ahb_hresp", "dwell_irq",
        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

    bit checking = 1'b0;
    int errors = 0;
    int samples = 0;
    logic [CONTROL_BITS-1:0] ever_unknown = '0;

    task automatic check_outputs(string clock_name);
        logic [CONTROL_BITS-1:0] control;
        control = {pc_ready, md_valid, md_last, ahb_hreadyout, ahb_hresp, dwell_irq, scan_out};
        samples++;
        if ($isunknown(control)) begin
            errors++;
            for (int i = 0; i < CONTROL_BITS; i++)
                if ($isunknown(control[i]))
                    ever_unknown[i] = 1'b1;
            if (errors <= 10)
                $error("unknown control output at %0.1f ns (%s falling): pc_ready=%b md_valid=%b md_last=%b ahb_hreadyout=%b ahb_hresp=%b dwell_irq=%b scan_out=%b",
                       $realtime, clock_name, pc_ready, md_valid, md_last, ahb_hreadyout, ahb_hresp, dwell_irq, scan_out);
        end
    endtask

    always @(negedge proc_clk) if (checking) check_outputs("proc_clk");
    always @(negedge hclk) if (checking) check_outputs("hclk");

    // One AHB read
    // The address phase is driven after a rising edge and the data phase
    // ends at the first rising edge with HREADYOUT high.
    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b1;
        ahb_haddr  = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_hsize  = 3'd2;
        @(posedge hclk);
        #1;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        while (ahb_hreadyout !== 1'b1) begin
            @(posedge hclk);
            #1;
        end
        @(negedge hclk);
        data = ahb_hrdata;
    endtask

    // Sequence
    logic [31:0] id_read;
    logic [31:0] status_read;

    initial begin
        repeat (3) @(posedge hclk);
        checking = 1'b1;
        repeat (RESET_HCLK_CYCLES) @(posedge hclk);

        // hresetn leaves reset in step with hclk, proc_rst_n between edges
        #1;
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        @(negedge proc_clk);
        proc_rst_n = 1'b1;

        repeat (40) @(posedge hclk);
        ahb_read(12'h000, id_read);
        if (id_read !== ID_VALUE) begin
            errors++;
            $error("ID read returned %h, expected %h", id_read, ID_VALUE);
        end
        ahb_read(12'h028, status_read);
        if ($isunknown(status_read)) begin
            errors++;
            $error("STATUS read returned %h", status_read);
        end

        repeat (RUN_HCLK_CYCLES) @(posedge hclk);
        if (errors == 0) begin
            $display("FOURSTATE PASS: %0d samples of the control outputs, none unknown", samples);
        end else begin
            automatic string names = "";
            for (int i = CONTROL_BITS - 1; i >= 0; i--)
                if (ever_unknown[i])
                    names = {names, " ", CONTROL_NAMES[CONTROL_BITS - 1 - i]};
            $display("FOURSTATE FAIL: %0d of %0d samples unknown or wrong, unknown outputs:%s", errors, samples, names);
        end
        $finish;
    end

endmodule
