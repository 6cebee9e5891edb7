// Event request record passed from a source to the event port.
package umbriel_event_pkg;

  localparam int EVENT_WORDS = 8;

  typedef struct packed {
    logic [3:0]                   event_type;
    logic [3:0]                   channel;
    logic [2:0]                   epoch;
    logic [15:0]                  field;   // header bits [15:0]
    logic [3:0]                   count;   // payload words, 0 to 8
    logic [EVENT_WORDS-1:0][31:0] words;   // word 1 in words[0]
  } event_request_t;

endpackage
