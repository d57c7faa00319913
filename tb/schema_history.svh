// Schema versions in force over a run
class schema_history;
  schema_image versions [$];
  realtime started [$];
  int base;
  int completed;

  function new();
    schema_image first;
    first = new();
    versions.push_back(first);
    started.push_back(0.0);
    base = 0;
    completed = 0;
  endfunction

  function int latest_number();
    return base + versions.size() - 1;
  endfunction

  function schema_image latest();
    return versions[versions.size() - 1];
  endfunction

  function schema_image get(int number);
    if (number < base || number > latest_number()) begin
      return null;
    end
    return versions[number - base];
  endfunction

  // Highest version whose write had started by the given time
  function int started_by(realtime when);
    int number;
    number = base;
    for (int i = 0; i < versions.size(); i++) begin
      if (started[i] <= when) begin
        number = base + i;
      end
    end
    return number;
  endfunction

  // Open a new version at the start of a schema write
  function schema_image open(realtime when);
    schema_image next;
    next = latest().copy();
    versions.push_back(next);
    started.push_back(when);
    return next;
  endfunction

  // Mark a version as committed
  function void complete(int number);
    if (number > completed) begin
      completed = number;
    end
  endfunction

  // Drop a version that did not take effect
  function void withdraw();
    if (versions.size() > 1) begin
      void'(versions.pop_back());
      void'(started.pop_back());
    end
    if (completed > latest_number()) begin
      completed = latest_number();
    end
  endfunction

  // Keep versions from oldest on
  function void prune(int oldest);
    if (oldest > completed) begin
      oldest = completed;
    end
    while (base < oldest && versions.size() > 1) begin
      void'(versions.pop_front());
      void'(started.pop_front());
      base++;
    end
  endfunction

endclass
