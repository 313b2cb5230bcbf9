// a sample is one look at all the control outputs of one domain, counted per phase
string phase = "reset from X";
string phases [$];
int samples [string];
int unknown [string];
string first_unknown [string];

task automatic judge(string domain, logic [255:0] values, string shown);
  string key = {phase, ", ", domain};
  if (!samples.exists(key)) begin
    phases.push_back(key);
    samples[key] = 0;
    unknown[key] = 0;
  end
  samples[key]++;
  if ($isunknown(values)) begin
    if (unknown[key] == 0) first_unknown[key] = $sformatf("at %0t ps: %s", $time, shown);
    unknown[key]++;
  end
endtask

int failures = 0;

task automatic judge_activity(string counts, logic busy);
  if (busy) begin
    $display("PASS  traffic: %s", counts);
  end else begin
    $display("FAIL  traffic: %s; some kind of traffic never happened", counts);
    failures++;
  end
endtask

task automatic finish();
  foreach (phases[i]) begin
    automatic string key = phases[i];
    if (unknown[key] == 0) begin
      $display("PASS  %s: outputs known in all %0d samples", key, samples[key]);
    end else begin
      $display("FAIL  %s: outputs unknown in %0d of %0d samples, first %s", key, unknown[key], samples[key],
               first_unknown[key]);
      failures++;
    end
  end
  if (phases.size() == 0) begin
    $display("FAIL  no output was judged");
    failures++;
  end
  if (failures == 0) begin
    $display("RESET PASS");
  end else begin
    $display("RESET FAIL %0d", failures);
    $error("outputs unknown after reset");
  end
  $finish;
endtask
