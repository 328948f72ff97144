// Lane sizes
package str_lane_pkg;

    // Bits per FFT component, set from the placed lane's cell count
    localparam int FFT_WIDTH = 13;

endpackage
